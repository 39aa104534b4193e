// One edge stage of the force-return pass-through, deliberately without reset
module cab_force_stage #(
  parameter int WIDTH = 513
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A force beat must survive a core reset, so this stage has no reset.
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
