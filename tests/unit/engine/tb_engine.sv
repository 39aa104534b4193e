// Unit testbench of the per-lane engine
`timescale 1ps/1ps

module tb_engine;

  localparam int RECORD_BITS = 384 + 384 + 192 + 8 + 384 + 8 + 8;
  localparam int MAX_CASES   = 512;
  localparam int CTX_W       = 192;
  localparam int FIN_DEPTH   = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0]       cfg_cap;
  logic [15:0]      cfg_tol;
  logic             stage_valid = 1'b0;
  logic             stage_take;
  logic [383:0]     stage_cur = '0;
  logic [383:0]     stage_ref = '0;
  logic [191:0]     stage_bonds = '0;
  logic [1:0]       stage_nbonds = '0;
  logic [CTX_W-1:0] stage_ctx = '0;
  logic             fin_valid;
  logic [383:0]     fin_pos;
  logic             fin_capped;
  logic [CTX_W-1:0] fin_ctx;
  logic             fin_credit = 1'b0;
  logic             busy;

  cab_engine #(
    .CTX_W     (CTX_W),
    .FIN_DEPTH (FIN_DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .cfg_cap      (cfg_cap),
    .cfg_tol      (cfg_tol),
    .stage_valid  (stage_valid),
    .stage_take   (stage_take),
    .stage_cur    (stage_cur),
    .stage_ref    (stage_ref),
    .stage_bonds  (stage_bonds),
    .stage_nbonds (stage_nbonds),
    .stage_ctx    (stage_ctx),
    .fin_valid    (fin_valid),
    .fin_pos      (fin_pos),
    .fin_capped   (fin_capped),
    .fin_ctx      (fin_ctx),
    .fin_credit   (fin_credit),
    .busy         (busy)
  );

  // Run settings
  string cases_file;
  int    count;
  int    period_ps;
  int    stage_gap;
  int    credit_delay;
  int    credit_jitter;
  int    throughput;
  int    expect_repeats;
  int    seed;
  int    trace;
  int    expect_gated;

  logic [RECORD_BITS-1:0] cases [MAX_CASES];
  logic [CTX_W-1:0]       sent_ctx [MAX_CASES];
  int                     take_cycle [MAX_CASES];
  bit                     done [MAX_CASES];

  initial begin
    int value;
    if (!$value$plusargs("cases=%s", cases_file)) cases_file = "build/engine/mixed.hex";
    if (!$value$plusargs("count=%d", count)) count = 200;
    if (!$value$plusargs("cap=%d", value)) value = 8;
    cfg_cap = value[7:0];
    if (!$value$plusargs("tol=%d", value)) value = 64;
    cfg_tol = value[15:0];
    if (!$value$plusargs("stage_gap=%d", stage_gap)) stage_gap = 0;
    if (!$value$plusargs("credit_delay=%d", credit_delay)) credit_delay = 1;
    if (!$value$plusargs("credit_jitter=%d", credit_jitter)) credit_jitter = 0;
    if (!$value$plusargs("throughput=%d", throughput)) throughput = 0;
    if (!$value$plusargs("expect_repeats=%d", expect_repeats)) expect_repeats = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace)) trace = 0;
    if (!$value$plusargs("expect_gated=%d", expect_gated)) expect_gated = 0;
    if (!$value$plusargs("period_ps=%d", period_ps)) period_ps = 952;
    if (count > MAX_CASES) count = MAX_CASES;
    for (int i = 0; i < MAX_CASES; i++) cases[i] = 'x;
    $readmemh(cases_file, cases);
    for (int i = 0; i < count; i++) begin
      if ($isunknown(cases[i])) begin
        $error("case %0d missing from %s", i, cases_file);
        $finish;
      end
    end
    void'($urandom(seed));
  end

  always #(period_ps / 2) clk = ~clk;

  // Record fields
  function automatic logic [383:0] rec_cur(int i);
    return cases[i][RECORD_BITS-1 -: 384];
  endfunction
  function automatic logic [383:0] rec_ref(int i);
    return cases[i][RECORD_BITS-385 -: 384];
  endfunction
  function automatic logic [191:0] rec_bonds(int i);
    return cases[i][RECORD_BITS-769 -: 192];
  endfunction
  function automatic logic [383:0] rec_expected(int i);
    return cases[i][RECORD_BITS-969 -: 384];
  endfunction
  function automatic logic rec_capped(int i);
    return cases[i][8];
  endfunction
  function automatic int rec_iterations(int i);
    return int'(cases[i][7:0]);
  endfunction

  // Testbench state
  int free_cycle = 0;
  int lane_cycle = 0;
  int phase = 0;
  int next_case = 0;
  int gap_left = 0;
  int finished = 0;
  int errors = 0;
  int total_rounds = 0;
  int total_iterations = 0;
  int takes = 0;
  int fourth_take = -1;
  int last_take = -1;
  int idle_reads = 0;
  int gated_cycles = 0;
  int steady_reads = 0;
  int fin_times [$];
  int credit_due [$];

  task automatic present(int i);
    stage_valid  <= 1'b1;
    stage_cur    <= rec_cur(i);
    stage_ref    <= rec_ref(i);
    stage_bonds  <= rec_bonds(i);
    stage_nbonds <= cases[i][RECORD_BITS-967 -: 2];
    stage_ctx    <= sent_ctx[i];
  endtask

  initial begin
    for (int i = 0; i < MAX_CASES; i++) begin
      sent_ctx[i] = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), 16'h0, i[15:0]};
      done[i] = 1'b0;
    end
  end

  // Reset
  initial begin
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    bit tick;
    int read_phase;

    free_cycle++;
    tick = busy || !rst_n;
    if (free_cycle < trace) begin
      $display("%0d rst_n %b busy %b phase %0d take %b stage %b fin %b read %b tag %h", free_cycle, rst_n, busy,
               phase, stage_take, stage_valid, fin_valid, dut.in_valid, dut.in_tag);
    end

    // Result credits back from the scatter model
    fin_credit <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= free_cycle) begin
      void'(credit_due.pop_front());
      fin_credit <= 1'b1;
    end

    if (!rst_n) begin
      phase = 0;
      if (free_cycle > 1 && (stage_take || fin_valid)) begin
        $error("stage_take or fin_valid in reset");
        errors++;
      end
    end else begin
      if (!tick && (stage_take || fin_valid || dut.in_valid)) begin
        $error("lane activity in cycle %0d with the clock gated", free_cycle);
        errors++;
      end

      if (!tick) gated_cycles++;

      if (tick) begin
        // Issue follows the rotation
        read_phase = (phase + 11) % 12;
        if (dut.in_valid) begin
          if (dut.in_tag[7:6] != 2'(read_phase / 3) || dut.in_tag[5:4] != 2'(read_phase % 3)) begin
            $error("bond issued out of its window: phase %0d tag %h", read_phase, dut.in_tag);
            errors++;
          end
        end
        if (fourth_take >= 0 && next_case < count) begin
          if (lane_cycle >= fourth_take + 2) begin
            steady_reads++;
            if (!dut.in_valid) idle_reads++;
          end
        end

        // Turnover
        if (stage_take) begin
          if (phase % 3 != 2 || !stage_valid) begin
            $error("stage_take in phase %0d, stage_valid %b", phase, stage_valid);
            errors++;
          end
          take_cycle[next_case] = lane_cycle;
          takes++;
          if (takes == 4) fourth_take = lane_cycle;
          last_take = lane_cycle;
          next_case++;
          gap_left = (stage_gap > 0) ? $urandom_range(stage_gap, 0) : 0;
          stage_valid <= 1'b0;
        end

        // Result
        if (fin_valid) begin
          int index;
          int rounds;
          index = int'(fin_ctx[15:0]);
          if (phase % 3 != 2) begin
            $error("fin_valid in phase %0d", phase);
            errors++;
          end
          if (index >= count || done[index]) begin
            $error("unexpected result, ctx %h", fin_ctx);
            errors++;
          end else begin
            done[index] = 1'b1;
            finished++;
            rounds = (lane_cycle - take_cycle[index]) / 12;
            if ((lane_cycle - take_cycle[index]) % 12 != 0) begin
              $error("cluster %0d took %0d cycles", index, lane_cycle - take_cycle[index]);
              errors++;
            end
            total_rounds += rounds;
            total_iterations += rec_iterations(index);
            if (fin_ctx !== sent_ctx[index]) begin
              $error("cluster %0d: ctx %h, sent %h", index, fin_ctx, sent_ctx[index]);
              errors++;
            end
            if (fin_pos !== rec_expected(index)) begin
              $error("cluster %0d: positions differ\n  got      %h\n  expected %h", index, fin_pos,
                     rec_expected(index));
              errors++;
            end
            if (fin_capped !== rec_capped(index)) begin
              $error("cluster %0d: capped %b, expected %b", index, fin_capped, rec_capped(index));
              errors++;
            end
            if (rounds < rec_iterations(index)) begin
              $error("cluster %0d: %0d rounds for %0d iterations", index, rounds, rec_iterations(index));
              errors++;
            end
            if (expect_repeats == 0 && rounds != rec_iterations(index)) begin
              $error("cluster %0d: %0d rounds for %0d iterations without back-pressure", index, rounds,
                     rec_iterations(index));
              errors++;
            end
          end
          fin_times.push_back(free_cycle);
          credit_due.push_back(free_cycle + credit_delay +
                               ((credit_jitter > 0) ? $urandom_range(credit_jitter, 0) : 0));
        end

        phase = (phase + 1) % 12;
        lane_cycle++;
      end else if (stage_take) begin
        $error("stage_take with the clock gated");
        errors++;
      end

      // Staging, held until taken
      if (!stage_valid || stage_take) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (next_case < count) begin
          present(next_case);
        end
      end
    end
  end

  // End of run
  initial begin
    int limit;
    limit = 400000;
    wait (rst_n);
    while ((finished < count || credit_due.size() != 0) && free_cycle < limit) @(posedge clk);
    repeat (30) @(posedge clk);

    if (finished < count) begin
      $error("watchdog: %0d of %0d clusters finished after %0d cycles", finished, count, free_cycle);
      errors++;
    end
    if (busy) begin
      $error("busy after the last result");
      errors++;
    end
    if (credit_due.size() != 0) begin
      $error("credits still due at the end");
      errors++;
    end
    $display("clusters %0d, rounds %0d, iterations %0d, repeated rounds %0d, gated cycles %0d", finished,
             total_rounds, total_iterations, total_rounds - total_iterations, gated_cycles);
    if (expect_gated != 0 && gated_cycles == 0) begin
      $error("the lane clock never stopped");
      errors++;
    end
    if (expect_repeats != 0 && total_rounds == total_iterations) begin
      $error("credits were withheld but no iteration ran again");
      errors++;
    end
    if (throughput != 0) begin
      int span;
      int window;
      int rounds;
      window = 0;
      for (int k = 8; k < fin_times.size(); k++) begin
        if (fin_times[k] - fin_times[k - 4] != 72) window++;
      end
      rounds = (fin_times.size() - 8) / 4;
      span = fin_times[4 + 4 * rounds] - fin_times[4];
      $display("steady reads %0d, idle %0d", steady_reads, idle_reads);
      $display("FIGURE engine_clusters_per_72_cycles %0.3f", 72.0 * 4 * rounds / span);
      if (idle_reads != 0 || steady_reads < 100) begin
        $error("lane idle in %0d of %0d steady cycles", idle_reads, steady_reads);
        errors++;
      end
      if (window != 0) begin
        $error("%0d results off the 4-per-72-cycle pace", window);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
