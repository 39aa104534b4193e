// Core reset pipeline: one shared stage, then copies for each slice and for
// each group of the top's own logic
module cab_reset_pipe #(
  parameter int SLICES = 4,
  parameter int GROUPS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic [GROUPS-1:0] top_rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // The slice pin flop adds a third stage, so the top's own units leave reset
  // one cycle ahead of the slices and see their first credit returns. The
  // rehoming logic adds a stage of its own and leaves with the slices, which
  // still return their first credits a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rst_n <= '0;
      top_rst_n   <= '0;
    end else begin
      slice_rst_n <= {SLICES{first_stage}};
      top_rst_n   <= {GROUPS{first_stage}};
    end
  end

endmodule
