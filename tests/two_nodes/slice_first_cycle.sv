// No transfer reaches a slice in the first cycle after its reset

module slice_first_cycle_check (
  input logic clk,
  input logic rst_n,
  input logic dsp_in_valid,
  input logic rho_in_valid,
  input logic rsv_ans_valid,
  input logic rsv_ask_valid,
  input logic res_out_credit,
  input logic rho_out_credit
);

  // Starts high, so that the unknown reset before the first clock edge counts for nothing
  logic rst_n_before = 1'b1;
  int reached = 0;
  int failures = 0;

  always @(posedge clk) begin
    rst_n_before <= rst_n;
  end

  wire first_cycle = (rst_n === 1'b1) && (rst_n_before === 1'b0);
  wire driven = (dsp_in_valid !== 1'b0) || (rho_in_valid !== 1'b0) || (rsv_ans_valid !== 1'b0) ||
                (rsv_ask_valid !== 1'b0) || (res_out_credit !== 1'b0) || (rho_out_credit !== 1'b0);

  first_cycle_quiet: assert property (@(posedge clk) first_cycle |-> !driven)
    else begin
      failures++;
      $error("%m: input driven in the first cycle after the slice's reset: dsp_in_valid %b rho_in_valid %b rsv_ans_valid %b rsv_ask_valid %b res_out_credit %b rho_out_credit %b",
             dsp_in_valid, rho_in_valid, rsv_ans_valid, rsv_ask_valid, res_out_credit, rho_out_credit);
    end

  always @(posedge clk) begin
    if (first_cycle) reached++;
  end

endmodule

bind cab_slice slice_first_cycle_check u_first_cycle (
  .clk            (clk),
  .rst_n          (rst_n),
  .dsp_in_valid   (dsp_in_valid),
  .rho_in_valid   (rho_in_valid),
  .rsv_ans_valid  (rsv_ans_valid),
  .rsv_ask_valid  (rsv_ask_valid),
  .res_out_credit (res_out_credit),
  .rho_out_credit (rho_out_credit)
);
