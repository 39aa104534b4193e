// Control outputs of cab after reset, from unknown state and known inputs
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_PERIOD  = 0.952;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES = 300;
  localparam int  MAX_BEATS = 24;
  localparam int  MAX_FLITS = 6;
  localparam int  MAX_RING_WRITES = 8;
  // Reads of ID and CAP, whose read values and acknowledge have no reset
  localparam logic [7:0] READ_ADDRESSES [2] = '{8'h00, 8'h02};
  localparam int  ROUTER_CREDITS = 8;
  localparam int  STIM_DEPTH = 8192;
  localparam int  WATCHDOG_CYCLES = 20000;

  localparam logic [7:0] OP_BEAT        = 8'h01;
  localparam logic [7:0] OP_RING_WRITE  = 8'h02;
  localparam logic [7:0] OP_ROUTER_FLIT = 8'h08;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         int_in_valid = 1'b0;
  logic [511:0] int_in_data = '0;
  logic         int_in_ready;
  logic         int_out_valid;
  logic [511:0] int_out_data;
  logic         int_out_ready = 1'b1;
  logic         rtr_in_valid = 1'b0;
  logic         rtr_in_last = 1'b0;
  logic [255:0] rtr_in_data = '0;
  logic         rtr_in_credit;
  logic         rtr_in_up = 1'b1;
  logic         rtr_out_valid;
  logic         rtr_out_last;
  logic [255:0] rtr_out_data;
  logic         rtr_out_credit = 1'b0;
  logic         rtr_out_up;
  logic         force_in_valid = 1'b0;
  logic [511:0] force_in_data = '0;
  logic         force_out_valid;
  logic [511:0] force_out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   ring_in = 8'h00;
  logic [7:0]   ring_out;
  logic [39:0]  scan_out;

  cab dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .int_in_valid    (int_in_valid),
    .int_in_data     (int_in_data),
    .int_in_ready    (int_in_ready),
    .int_out_valid   (int_out_valid),
    .int_out_data    (int_out_data),
    .int_out_ready   (int_out_ready),
    .rtr_in_valid    (rtr_in_valid),
    .rtr_in_last     (rtr_in_last),
    .rtr_in_data     (rtr_in_data),
    .rtr_in_credit   (rtr_in_credit),
    .rtr_in_up       (rtr_in_up),
    .rtr_out_valid   (rtr_out_valid),
    .rtr_out_last    (rtr_out_last),
    .rtr_out_data    (rtr_out_data),
    .rtr_out_credit  (rtr_out_credit),
    .rtr_out_up      (rtr_out_up),
    .force_in_valid  (force_in_valid),
    .force_in_data   (force_in_data),
    .force_out_valid (force_out_valid),
    .force_out_data  (force_out_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  // Clocks
  // The ring clock is offset so that its edges wander against the core's.
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Checks
  bit     core_checking = 1'b0;
  bit     ring_checking = 1'b0;
  longint core_checked = 0;
  longint ring_checked = 0;
  int     unknowns = 0;

  task automatic unknown(input string name, input logic [7:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("XCHECK UNKNOWN %s = %b at cycle %0d", name, value, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(int_in_ready)) unknown("int_in_ready", int_in_ready);
      if ($isunknown(int_out_valid)) unknown("int_out_valid", int_out_valid);
      if ($isunknown(rtr_in_credit)) unknown("rtr_in_credit", rtr_in_credit);
      if ($isunknown(rtr_out_valid)) unknown("rtr_out_valid", rtr_out_valid);
      if ($isunknown(rtr_out_last)) unknown("rtr_out_last", rtr_out_last);
      if ($isunknown(rtr_out_up)) unknown("rtr_out_up", rtr_out_up);
      if ($isunknown(force_out_valid)) unknown("force_out_valid", force_out_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown(ring_out)) unknown("ring_out", ring_out);
    end
  end

  // Activity seen at the outputs
  int results = 0;
  int flits_out = 0;
  int ring_bytes = 0;
  always @(posedge clk) begin
    if (core_checking && int_out_valid === 1'b1 && int_out_ready) results++;
    if (core_checking && rtr_out_valid === 1'b1) flits_out++;
  end
  always @(posedge ring_clk) begin
    if (ring_checking && ring_out !== 8'h00) ring_bytes++;
  end

  // Force bus: known random beats from time zero
  always @(negedge clk) begin
    force_in_valid <= $urandom_range(1);
    for (int i = 0; i < 16; i++) begin
      force_in_data[32*i +: 32] <= $urandom;
    end
  end

  // Router credits: counted while the link is up
  int in_credits = 0;
  always @(posedge clk) begin
    if (!(rtr_in_up && rtr_out_up === 1'b1)) begin
      in_credits <= 0;
    end else if (rtr_in_credit === 1'b1) begin
      in_credits <= in_credits + 1;
    end
  end

  // Traffic
  logic [575:0] stim [STIM_DEPTH];

  task automatic send_beat(input logic [511:0] data);
    @(negedge clk);
    int_in_valid = 1'b1;
    int_in_data = data;
    do begin
      @(posedge clk);
    end while (int_in_ready !== 1'b1);
    @(negedge clk);
    int_in_valid = 1'b0;
  endtask

  task automatic send_flit(input logic last, input logic [255:0] data);
    @(negedge clk);
    while (in_credits == 0) @(negedge clk);
    rtr_in_valid = 1'b1;
    rtr_in_last = last;
    rtr_in_data = data;
    in_credits = in_credits - 1;
    @(negedge clk);
    rtr_in_valid = 1'b0;
    rtr_in_last = 1'b0;
  endtask

  // A ring frame goes out a byte a ring cycle, lowest byte first, and its
  // reply is awaited for a bounded time.
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    logic [47:0] frame;
    int waited;
    frame = {data, address, header};
    for (int b = 0; b < 6; b++) begin
      @(negedge ring_clk);
      ring_in = frame[8*b +: 8];
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    waited = 0;
    while (ring_out === 8'h00 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic traffic();
    int beats = 0;
    int flits = 0;
    int writes = 0;
    int reads = 0;
    logic [7:0] op;
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    $readmemh({cases, "/router/stim.hex"}, stim);
    if ($isunknown(stim[0])) begin
      $error("XCHECK FAIL: no stimulus in %s/router/stim.hex", cases);
      $finish;
    end
    fork
      begin
        for (int i = 0; i < STIM_DEPTH && writes < MAX_RING_WRITES; i++) begin
          op = stim[i][575:568];
          if (op === OP_RING_WRITE) begin
            ring_frame(8'hC0, stim[i][551:544], stim[i][543:512]);
            writes++;
          end
        end
        foreach (READ_ADDRESSES[r]) begin
          ring_frame(8'h80, READ_ADDRESSES[r], 32'd0);
          reads++;
        end
      end
      begin
        for (int i = 0; i < STIM_DEPTH && beats < MAX_BEATS; i++) begin
          op = stim[i][575:568];
          if (op === OP_BEAT) begin
            send_beat(stim[i][511:0]);
            beats++;
          end
        end
      end
      begin
        for (int i = 0; i < STIM_DEPTH && flits < MAX_FLITS; i++) begin
          op = stim[i][575:568];
          if (op === OP_ROUTER_FLIT) begin
            send_flit(stim[i][544], stim[i][255:0]);
            flits++;
          end
        end
      end
      begin
        repeat (ROUTER_CREDITS) begin
          @(negedge clk);
          rtr_out_credit = 1'b1;
        end
        @(negedge clk);
        rtr_out_credit = 1'b0;
      end
    join
    $display("XCHECK traffic: %0d beats, %0d flits, %0d ring writes and %0d ring reads sent", beats, flits, writes, reads);
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $error("XCHECK FAIL: watchdog at cycle %0d, %0d unknown control outputs", cycle, unknowns);
      $finish;
    end
  end

  // Run
  // +skip_reset leaves both resets high, and the check must then fail.
  initial begin
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join

    // Ports idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // A little traffic, then quiet again
    traffic();
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("XCHECK outputs: %0d results, %0d router flits, %0d ring bytes", results, flits_out, ring_bytes);
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", unknowns);
    end else if (core_checked < 2 * IDLE_CYCLES) begin
      $error("XCHECK FAIL: only %0d cycles checked", core_checked);
    end else begin
      $display("XCHECK PASS: %0d core cycles and %0d ring cycles checked", core_checked, ring_checked);
    end
    $finish;
  end

endmodule
