// Lane and scatter activity of every slice beside an unchanged top-level bench run
`timescale 1ns / 1ps

module rates_probe;

  cab_tb bench ();

  // Steps on int_in_ and int_out_
  // The topology load of 512 methyl groups takes the first 512 beats, and
  // every step after it is 512 beats in and 2048 results out. Results are
  // counted to steps by position, which can differ from the bench's own count
  // by a cluster at a step boundary, so only the bench's spans give figures.
  int load_beats = 512;
  longint beats = 0;
  longint results = 0;
  longint beat_first [int];
  longint beat_last [int];
  longint result_first [int];
  longint result_last [int];

  initial begin
    if (!$value$plusargs("load_beats=%d", load_beats)) load_beats = 512;
  end

  always @(posedge bench.clk) begin
    int step;
    int taken;
    if (bench.rst_n && bench.int_in_valid && bench.int_in_ready) begin
      if (beats >= load_beats) begin
        step = int'((beats - load_beats) / 512) + 1;
        if (!beat_first.exists(step)) beat_first[step] = bench.cycle;
        beat_last[step] = bench.cycle;
      end
      beats <= beats + 1;
    end
    if (bench.rst_n && bench.int_out_valid && bench.int_out_ready) begin
      taken = int'(bench.int_out_data[448]) + int'(bench.int_out_data[480]);
      for (int r = 0; r < taken; r++) begin
        step = int'((results + r) / 2048) + 1;
        if (!result_first.exists(step)) result_first[step] = bench.cycle;
        result_last[step] = bench.cycle;
      end
      results <= results + taken;
    end
  end

  final begin
    foreach (beat_first[step]) begin
      $display("probe: step %0d beats %0d to %0d, results %0d to %0d", step, beat_first[step], beat_last[step],
               result_first.exists(step) ? result_first[step] : -1, result_last.exists(step) ? result_last[step] : -1);
    end
  end

  // Empty lanes and idle results, by slice
  // engine_busy has one bit a lane, so the second lane of a one-lane slice
  // reads as never busy and prints nothing.
  rates_watch #(.SLICE(0)) u_watch_0 (
    .clk     (bench.clk),
    .cycle   (bench.cycle),
    .busy    (bench.dut.u_slice_0.engine_busy),
    .results (bench.dut.u_slice_0.scatter_valid && bench.dut.u_slice_0.scatter_accept)
  );

  rates_watch #(.SLICE(1)) u_watch_1 (
    .clk     (bench.clk),
    .cycle   (bench.cycle),
    .busy    (bench.dut.u_slice_1.engine_busy),
    .results (bench.dut.u_slice_1.scatter_valid && bench.dut.u_slice_1.scatter_accept)
  );

  rates_watch #(.SLICE(2)) u_watch_2 (
    .clk     (bench.clk),
    .cycle   (bench.cycle),
    .busy    (bench.dut.u_slice_2.engine_busy),
    .results (bench.dut.u_slice_2.scatter_valid && bench.dut.u_slice_2.scatter_accept)
  );

  rates_watch #(.SLICE(3)) u_watch_3 (
    .clk     (bench.clk),
    .cycle   (bench.cycle),
    .busy    (bench.dut.u_slice_3.engine_busy),
    .results (bench.dut.u_slice_3.scatter_valid && bench.dut.u_slice_3.scatter_accept)
  );

endmodule

module rates_watch #(
  parameter int SLICE = 0
) (
  input logic       clk,
  input longint     cycle,
  input logic [1:0] busy,
  input logic       results
);

  localparam int SHORTEST = 8;

  // A stretch is printed when it ends, and only once its lane has been busy.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    longint empty_from = -1;
    bit started = 1'b0;

    always @(posedge clk) begin
      if (busy[lane]) started <= 1'b1;
      if (started && !busy[lane] && empty_from < 0) empty_from <= cycle;
      if (busy[lane] && empty_from >= 0) begin
        if (cycle - empty_from >= SHORTEST) $display("probe: slice %0d lane %0d empty from cycle %0d for %0d cycles", SLICE, lane, empty_from, cycle - empty_from);
        empty_from <= -1;
      end
    end
  end

  longint idle_from = -1;
  bit results_started = 1'b0;

  always @(posedge clk) begin
    if (results) results_started <= 1'b1;
    if (results_started && !results && idle_from < 0) idle_from <= cycle;
    if (results && idle_from >= 0) begin
      if (cycle - idle_from >= SHORTEST) $display("probe: slice %0d results idle from cycle %0d for %0d cycles", SLICE, idle_from, cycle - idle_from);
      idle_from <= -1;
    end
  end

endmodule
