// Unit testbench of the lane datapath
`timescale 1ns/1ps

module cab_lane_tb;

  localparam int TAG_W = 16;
  localparam int MAX_VECTORS = 8192;
  localparam int MAX_CYCLES = 4 * MAX_VECTORS;
  localparam int PASS_LATENCY = 3;
  localparam int OUT_LATENCY = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = !clk;

  logic             in_valid;
  logic [TAG_W-1:0] in_tag;
  logic [95:0]      in_pa;
  logic [95:0]      in_pb;
  logic [95:0]      in_qa;
  logic [95:0]      in_qb;
  logic [35:0]      in_d2;
  logic [11:0]      in_wa;
  logic [11:0]      in_wb;
  logic [15:0]      in_tol;
  logic             pass_valid;
  logic [TAG_W-1:0] pass_tag;
  logic             pass;
  logic             out_valid;
  logic [TAG_W-1:0] out_tag;
  logic [65:0]      out_da;
  logic [65:0]      out_db;

  cab_lane #(.TAG_W(TAG_W)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_pa      (in_pa),
    .in_pb      (in_pb),
    .in_qa      (in_qa),
    .in_qb      (in_qb),
    .in_d2      (in_d2),
    .in_wa      (in_wa),
    .in_wb      (in_wb),
    .in_tol     (in_tol),
    .pass_valid (pass_valid),
    .pass_tag   (pass_tag),
    .pass       (pass),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_da     (out_da),
    .out_db     (out_db)
  );

  // Vectors from the reference model
  logic [599:0] vectors [MAX_VECTORS];
  int           vector_count;

  // Bonds issued, by cycle
  logic             issued_valid [MAX_CYCLES];
  logic [TAG_W-1:0] issued_tag   [MAX_CYCLES];

  int cycle;
  int errors;
  int pass_checked;
  int out_checked;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    in_tag   = TAG_W'($urandom);
    in_pa    = {$urandom, $urandom, $urandom};
    in_pb    = {$urandom, $urandom, $urandom};
    in_qa    = {$urandom, $urandom, $urandom};
    in_qb    = {$urandom, $urandom, $urandom};
    in_d2    = 36'({$urandom, $urandom});
    in_wa    = 12'($urandom);
    in_wb    = 12'($urandom);
    in_tol   = 16'($urandom);
  endtask

  task automatic drive_vector(input int index);
    in_valid = 1'b1;
    in_tag   = TAG_W'(index);
    in_pa    = vectors[index][95:0];
    in_pb    = vectors[index][191:96];
    in_qa    = vectors[index][287:192];
    in_qb    = vectors[index][383:288];
    in_d2    = vectors[index][419:384];
    in_wa    = vectors[index][431:420];
    in_wb    = vectors[index][443:432];
    in_tol   = vectors[index][459:444];
  endtask

  task automatic check_outputs();
    logic             expect_pass;
    logic             expect_out;
    int               pass_index;
    int               out_index;

    expect_pass = (cycle >= PASS_LATENCY) && issued_valid[cycle-PASS_LATENCY];
    expect_out  = (cycle >= OUT_LATENCY) && issued_valid[cycle-OUT_LATENCY];

    if (pass_valid !== expect_pass) begin
      fail($sformatf("pass_valid %b, expected %b", pass_valid, expect_pass));
    end else if (expect_pass) begin
      pass_index = int'(issued_tag[cycle-PASS_LATENCY]);
      if (pass_tag !== TAG_W'(pass_index)) begin
        fail($sformatf("pass_tag %0d, expected %0d", pass_tag, pass_index));
      end else if (pass !== vectors[pass_index][460]) begin
        fail($sformatf("vector %0d: pass %b, expected %b", pass_index, pass, vectors[pass_index][460]));
      end
      pass_checked++;
    end

    if (out_valid !== expect_out) begin
      fail($sformatf("out_valid %b, expected %b", out_valid, expect_out));
    end else if (expect_out) begin
      out_index = int'(issued_tag[cycle-OUT_LATENCY]);
      if (out_tag !== TAG_W'(out_index)) begin
        fail($sformatf("out_tag %0d, expected %0d", out_tag, out_index));
      end else begin
        if (out_da !== vectors[out_index][526:461]) begin
          fail($sformatf("vector %0d: da %h, expected %h", out_index, out_da, vectors[out_index][526:461]));
        end
        if (out_db !== vectors[out_index][592:527]) begin
          fail($sformatf("vector %0d: db %h, expected %h", out_index, out_db, vectors[out_index][592:527]));
        end
      end
      out_checked++;
    end
  endtask

  string vector_file;
  int    next_vector;
  int    seed;
  int    idle_percent;
  int    reset_at;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "build/lane/vectors.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 25;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    void'($urandom(seed));

    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '0;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][599]) begin
      vector_count++;
    end
    $display("%0d vectors from %s", vector_count, vector_file);
    if (vector_count == 0) begin
      $error("no vectors read");
      $display("BENCH FAIL");
      $finish;
    end

    for (int index = 0; index < MAX_CYCLES; index++) begin
      issued_valid[index] = 1'b0;
      issued_tag[index]   = '0;
    end
    errors       = 0;
    pass_checked = 0;
    out_checked  = 0;
    next_vector  = 0;
    cycle        = 0;
    drive_idle();

    // Initial reset
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < MAX_CYCLES - 1) begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Reset in mid-traffic drops the bonds in flight, which are sent again
      if (cycle == reset_at) begin
        rst_n = 1'b0;
        drive_idle();
        for (int back = 0; back < OUT_LATENCY; back++) begin
          issued_valid[cycle-back] = 1'b0;
        end
        next_vector  = out_checked;
        pass_checked = out_checked;
        repeat (16) begin
          @(negedge clk);
          cycle++;
          check_outputs();
          drive_idle();
        end
        rst_n = 1'b1;
        continue;
      end

      if (next_vector < vector_count && $urandom_range(99) >= idle_percent) begin
        drive_vector(next_vector);
        issued_valid[cycle] = 1'b1;
        issued_tag[cycle]   = TAG_W'(next_vector);
        next_vector++;
      end else begin
        drive_idle();
      end
      if (out_checked == vector_count) begin
        break;
      end
    end

    if (out_checked != vector_count || pass_checked != vector_count) begin
      fail($sformatf("checked %0d pass and %0d corrections of %0d vectors", pass_checked, out_checked, vector_count));
    end
    if (errors != 0) begin
      $error("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("%0d vectors checked in %0d cycles", vector_count, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
