// Result port: scatter results, arrived atoms and pass-on atoms on credits
module cab_result_mux (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_credit,

  input  logic         scatter_valid,
  input  logic [223:0] scatter_data,
  input  logic [10:0]  scatter_tag,
  input  logic [1:0]   scatter_kind,
  output logic         scatter_accept,

  input  logic         arrival_valid,
  input  logic [223:0] arrival_data,
  input  logic [10:0]  arrival_tag,
  output logic         arrival_accept,

  input  logic         pass_valid,
  input  logic [223:0] pass_data,
  input  logic [10:0]  pass_tag,
  output logic         pass_accept,

  output logic         res_valid,
  output logic [223:0] res_data,
  output logic [10:0]  res_tag,
  output logic [1:0]   res_kind
);

  localparam logic [1:0] KIND_HOME    = 2'd0;
  localparam logic [1:0] KIND_ARRIVED = 2'd3;

  // Credits
  logic [7:0] credits;
  logic       send_ok;

  assign send_ok = (credits != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {7'd0, res_credit} - {7'd0, res_valid};
    end
  end

  // Fixed priority
  // Scatter goes first because the engines wait on its buffer.
  assign scatter_accept = send_ok && scatter_valid;
  assign arrival_accept = send_ok && !scatter_valid && arrival_valid;
  assign pass_accept    = send_ok && !scatter_valid && !arrival_valid && pass_valid;
  assign res_valid      = scatter_accept || arrival_accept || pass_accept;

  always_comb begin
    if (scatter_valid) begin
      res_data = scatter_data;
      res_tag  = scatter_tag;
      res_kind = scatter_kind;
    end else if (arrival_valid) begin
      res_data = arrival_data;
      res_tag  = arrival_tag;
      res_kind = KIND_ARRIVED;
    end else begin
      res_data = pass_data;
      res_tag  = pass_tag;
      res_kind = KIND_HOME;
    end
  end

endmodule
