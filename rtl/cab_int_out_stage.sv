// West-edge register stage of int_out_: a two-entry skid buffer with a registered ready
module cab_int_out_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept          = in_valid & in_ready;
  assign main_free       = !main_valid | out_ready;
  assign skid_valid_next = !main_free & (skid_valid | accept);

  // Control, also cleared by the port's own reset so that ready and valid
  // fall in the first cycle of a reset and not after the reset pipeline
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // Data follows the input while a register is free, so in_valid gates no
  // enable and an idle port shows the zeros that the merge drives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_data <= '0;
      skid_data <= '0;
    end else begin
      if (main_free) begin
        main_data <= skid_valid ? skid_data : in_data;
      end
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
