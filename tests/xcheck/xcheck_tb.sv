// Control outputs of cab after reset, from unknown state and known inputs
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CLK_PERIOD  = 0.952;
  localparam real RING_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  IDLE_CYCLES = 300;
  localparam int  ROUTER_CREDITS = 8;
  localparam int  RING_WAIT = 400;
  localparam int  TRAFFIC_WAIT = 5000;
  localparam int  STIM_DEPTH = 4096;
  localparam int  WATCHDOG_CYCLES = 30000;

  // Stimulus ops, those of the case generator and the totals of this check
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_BEAT         = 8'h01;
  localparam logic [7:0] OP_RING_WRITE   = 8'h02;
  localparam logic [7:0] OP_RING_READ    = 8'h03;
  localparam logic [7:0] OP_RING_SYNC    = 8'h04;
  localparam logic [7:0] OP_BARRIER      = 8'h06;
  localparam logic [7:0] OP_IDLE         = 8'h07;
  localparam logic [7:0] OP_ROUTER_FLIT  = 8'h08;
  localparam logic [7:0] OP_AWAIT_PACKET = 8'h16;
  localparam logic [7:0] OP_TOTALS       = 8'h20;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         int_in_valid = 1'b0;
  logic [511:0] int_in_data = '0;
  logic         int_in_ready;
  logic         int_out_valid;
  logic [511:0] int_out_data;
  logic         int_out_ready = 1'b0;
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
  int     failures = 0;
  bit     tracing = 1'b0;
  int     trace_file = 0;
  longint ring_cycle = 0;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 20) begin
      $display("XCHECK UNKNOWN %s at cycle %0d", name, cycle);
    end
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("XCHECK FAIL: %s at cycle %0d", message, cycle);
    end
  endtask

  // Every output is registered, so the middle of a cycle shows what the next
  // rising edge transfers. A result or flit must be known whole.
  always @(negedge clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(int_in_ready)) unknown("int_in_ready");
      if ($isunknown(int_out_valid)) unknown("int_out_valid");
      if ($isunknown(rtr_in_credit)) unknown("rtr_in_credit");
      if ($isunknown(rtr_out_valid)) unknown("rtr_out_valid");
      if ($isunknown(rtr_out_last)) unknown("rtr_out_last");
      if ($isunknown(rtr_out_up)) unknown("rtr_out_up");
      if ($isunknown(force_out_valid)) unknown("force_out_valid");
      if (int_out_valid === 1'b1 && int_out_ready && $isunknown(int_out_data)) unknown("int_out_data");
      if (rtr_out_valid === 1'b1 && $isunknown(rtr_out_data)) unknown("rtr_out_data");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checked++;
      if ($isunknown(ring_out)) unknown("ring_out");
    end
  end

  // Traffic in and out
  int beats = 0;
  int ring_accesses = 0;
  int results = 0;
  int kinds [4] = '{0, 0, 0, 0};
  int flits_out = 0;
  int packets_out = 0;
  int ring_bytes = 0;
  always @(negedge clk) begin
    if (core_checking && int_out_valid === 1'b1 && int_out_ready) begin
      for (int r = 0; r < 2; r++) begin
        if (int_out_data[448 + 32*r] === 1'b1) begin
          results++;
          kinds[int_out_data[460 + 32*r +: 2]]++;
        end
      end
    end
    if (core_checking && rtr_out_valid === 1'b1) begin
      flits_out++;
      if (rtr_out_last === 1'b1) packets_out++;
    end
  end
  always @(negedge ring_clk) begin
    if (ring_checking && ring_out !== 8'h00) ring_bytes++;
  end

  // Clusters started and finished in each slice
  // A lane takes a cluster on stage_take and hands it to scatter on
  // fin_valid, one bit a lane in both revisions.
  int started [4] = '{0, 0, 0, 0};
  int finished [4] = '{0, 0, 0, 0};
  always @(negedge clk) begin
    if (core_checking) begin
      started[0] += $countones(dut.u_slice_0.stage_take);
      started[1] += $countones(dut.u_slice_1.stage_take);
      started[2] += $countones(dut.u_slice_2.stage_take);
      started[3] += $countones(dut.u_slice_3.stage_take);
      finished[0] += $countones(dut.u_slice_0.fin_valid);
      finished[1] += $countones(dut.u_slice_1.fin_valid);
      finished[2] += $countones(dut.u_slice_2.fin_valid);
      finished[3] += $countones(dut.u_slice_3.fin_valid);
    end
  end

  // Result stalls
  // int_out_ready falls for 24 cycles in every 64, long enough to fill the
  // slices' result buffers, so that scatter sees its results refused. It
  // changes at the rising edge, so that the counts below see what the design
  // takes.
  always @(posedge clk) begin
    int_out_ready <= (cycle % 64) < 40;
  end

  // Force bus: known random beats from time zero
  // A traced run draws them from a generator of its own, so that runs with
  // different simulator seeds see the same beats.
  logic [63:0] force_draw = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_draw(input logic [63:0] value);
    logic [63:0] x;
    x = value ^ (value << 13);
    x = x ^ (x >> 7);
    return x ^ (x << 17);
  endfunction

  always @(negedge clk) begin
    if (tracing) begin
      logic [63:0] draw;
      draw = force_draw;
      for (int i = 0; i < 8; i++) begin
        draw = next_draw(draw);
        force_in_data[64*i +: 64] <= draw;
      end
      draw = next_draw(draw);
      force_in_valid <= draw[63];
      force_draw <= draw;
    end else begin
      force_in_valid <= $urandom_range(1);
      for (int i = 0; i < 16; i++) begin
        force_in_data[32*i +: 32] <= $urandom;
      end
    end
  end

  // Router
  // The router gives ROUTER_CREDITS credits once the block is up and one more
  // for each flit that it takes. Flits for rtr_in_ wait for the block's
  // credits, which lapse while the link is down.
  int           out_credits = ROUTER_CREDITS;
  int           in_credits = 0;
  int           flits_in = 0;
  logic [256:0] router_queue [$];

  always @(negedge clk) begin
    rtr_out_credit <= 1'b0;
    if (rtr_out_valid === 1'b1 && core_checking) out_credits++;
    if (rtr_out_up === 1'b1 && out_credits > 0) begin
      rtr_out_credit <= 1'b1;
      out_credits--;
    end
  end

  always @(negedge clk) begin
    logic [256:0] flit;
    if (!(rtr_in_up && rtr_out_up === 1'b1)) begin
      in_credits = 0;
    end else if (rtr_in_credit === 1'b1) begin
      in_credits++;
    end
    rtr_in_valid <= 1'b0;
    rtr_in_last <= 1'b0;
    if (router_queue.size() > 0 && in_credits > 0) begin
      flit = router_queue.pop_front();
      rtr_in_valid <= 1'b1;
      rtr_in_last <= flit[256];
      rtr_in_data <= flit[255:0];
      in_credits--;
      flits_in++;
    end
  end

  // Integrator input
  // Called at a falling edge, and returns at the falling edge after the beat
  // was taken, so that beats can follow back to back.
  task automatic send_beat(input logic [511:0] data, input int gap);
    bit accepted;
    int waited;
    repeat (gap) @(negedge clk);
    int_in_valid = 1'b1;
    int_in_data = data;
    waited = 0;
    do begin
      accepted = (int_in_ready === 1'b1);
      @(negedge clk);
      if (++waited > TRAFFIC_WAIT) begin
        fail($sformatf("beat %0d not taken within %0d cycles", beats, TRAFFIC_WAIT));
        finish(1'b1);
      end
    end while (!accepted);
    int_in_valid = 1'b0;
  endtask

  // Register ring
  // A frame goes out a byte a ring cycle, lowest byte first, and the node's
  // response frame is collected and compared with the one expected.
  task automatic ring_access(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             input logic [31:0] expected, output logic [47:0] response);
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
    while (ring_out === 8'h00 && waited < RING_WAIT) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int b = 0; b < 6; b++) begin
      response[8*b +: 8] = ring_out;
      @(negedge ring_clk);
    end
    if (response !== {expected, address, header | 8'h20}) begin
      fail($sformatf("ring frame %012h: response %012h, expected data %08h", frame, response, expected));
    end
    @(negedge clk);
  endtask

  // Waits
  task automatic await_outputs(input int due_results, input int due_packets, input string name);
    longint start;
    start = cycle;
    while (results < due_results || packets_out < due_packets) begin
      @(negedge clk);
      if (cycle - start > TRAFFIC_WAIT) begin
        fail($sformatf("%s: %0d of %0d results and %0d of %0d packets after %0d cycles",
                       name, results, due_results, packets_out, due_packets, TRAFFIC_WAIT));
        finish(1'b1);
      end
    end
  endtask

  // Traffic
  // gen_xcheck.py writes the stimulus with the case generator's ops. A barrier
  // carries the results and packets that must have left by then.
  logic [575:0] stim [STIM_DEPTH];
  int           expected_kinds [4];
  bit           have_totals = 1'b0;

  task automatic traffic();
    logic [575:0] word;
    logic [7:0]   op;
    logic [23:0]  a;
    logic [31:0]  b;
    logic [511:0] data;
    logic [47:0]  response;
    string        file;
    if (!$value$plusargs("stim=%s", file)) begin
      fail("no +stim file");
      finish(1'b1);
    end
    $readmemh(file, stim);
    if ($isunknown(stim[0])) begin
      fail($sformatf("no stimulus in %s", file));
      finish(1'b1);
    end
    @(negedge clk);
    for (int pc = 0; pc < STIM_DEPTH; pc++) begin
      word = stim[pc];
      op = word[575:568];
      a = word[567:544];
      b = word[543:512];
      data = word[511:0];
      case (op)
        OP_END: return;
        OP_BEAT: begin
          send_beat(data, int'(a));
          beats++;
        end
        OP_RING_WRITE: begin
          ring_access(8'hC0, a[7:0], b, b, response);
          ring_accesses++;
        end
        OP_RING_READ: begin
          ring_access(8'h80, a[7:0], data[63:32], b, response);
          ring_accesses++;
          $display("XCHECK read %02h: %08h", a[7:0], response[47:16]);
        end
        OP_RING_SYNC: ;
        OP_IDLE: repeat (int'(a)) @(negedge clk);
        OP_ROUTER_FLIT: router_queue.push_back({a[0], data[255:0]});
        OP_BARRIER: await_outputs(int'(b), int'(data[31:0]), $sformatf("barrier %0d", a[15:0]));
        OP_AWAIT_PACKET: await_outputs(0, int'(a) + 1, $sformatf("packet %0d", a));
        OP_TOTALS: begin
          foreach (expected_kinds[k]) expected_kinds[k] = int'(data[32*k +: 32]);
          have_totals = 1'b1;
        end
        default: begin
          fail($sformatf("unknown stimulus op %02h at %0d", op, pc));
          finish(1'b1);
        end
      endcase
    end
    fail("stimulus without an end");
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog, %0d unknown outputs", unknowns));
      finish(1'b1);
    end
  end

  // Verdict
  // A run cut short by a failed wait judges no totals.
  task automatic finish(input bit cut);
    if (trace_file != 0) begin
      $fclose(trace_file);
      trace_file = 0;
    end
    $display("XCHECK traffic: %0d beats, %0d router flits and %0d ring accesses sent", beats, flits_in, ring_accesses);
    $display("XCHECK outputs: %0d results (home %0d, moved %0d, departed %0d, arrived %0d), %0d router flits in %0d packets, %0d ring bytes",
             results, kinds[0], kinds[1], kinds[2], kinds[3], flits_out, packets_out, ring_bytes);
    for (int s = 0; s < 4; s++) begin
      $display("XCHECK slice %0d: %0d clusters started, %0d finished", s, started[s], finished[s]);
      if (!cut && (started[s] == 0 || finished[s] != started[s])) begin
        fail($sformatf("slice %0d started %0d clusters and finished %0d", s, started[s], finished[s]));
      end
    end
    if (!cut && !have_totals) begin
      fail("the stimulus gives no totals");
    end else if (!cut && kinds != expected_kinds) begin
      fail($sformatf("results by kind %p, expected %p", kinds, expected_kinds));
    end
    if (unknowns != 0) begin
      $error("XCHECK FAIL: %0d unknown outputs", unknowns);
    end else if (failures != 0) begin
      $error("XCHECK FAIL: %0d failures", failures);
    end else if (core_checked < 2 * IDLE_CYCLES) begin
      $error("XCHECK FAIL: only %0d cycles checked", core_checked);
    end else begin
      $display("XCHECK PASS: %0d core cycles and %0d ring cycles checked", core_checked, ring_checked);
    end
    $finish;
  endtask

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

    // Ports idle, then the traffic, then quiet again
    repeat (IDLE_CYCLES) @(posedge clk);
    traffic();
    repeat (IDLE_CYCLES) @(posedge clk);
    finish(1'b0);
  end

  // Trace
  // +trace=FILE writes the outputs judged above, one line a cycle of their
  // clock from the release of the reset, with each data output in the cycles
  // where its valid is high. Two-state runs from different start values are
  // compared on these traces. These processes stand last because the
  // simulator seeds each process's random numbers in order, and the force
  // beats of an untraced run must stay as they were.
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  initial begin
    string name;
    if ($value$plusargs("trace=%s", name)) begin
      tracing = 1'b1;
      trace_file = $fopen(name, "w");
      if (trace_file == 0) begin
        fail($sformatf("cannot write the trace %s", name));
        finish(1'b1);
      end
    end
  end

  always @(negedge clk) begin
    if (core_checking && trace_file != 0) begin
      $fwrite(trace_file, "core %0d int_in_ready=%b int_out_valid=%b rtr_in_credit=%b rtr_out_valid=%b rtr_out_last=%b rtr_out_up=%b force_out_valid=%b",
              cycle, int_in_ready, int_out_valid, rtr_in_credit, rtr_out_valid, rtr_out_last, rtr_out_up, force_out_valid);
      if (int_out_valid === 1'b1) $fwrite(trace_file, " int_out_data=%h", int_out_data);
      if (rtr_out_valid === 1'b1) $fwrite(trace_file, " rtr_out_data=%h", rtr_out_data);
      if (force_out_valid === 1'b1) $fwrite(trace_file, " force_out_data=%h", force_out_data);
      $fwrite(trace_file, "\n");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && trace_file != 0) begin
      $fwrite(trace_file, "ring %0d ring_out=%h\n", ring_cycle, ring_out);
    end
  end

endmodule
