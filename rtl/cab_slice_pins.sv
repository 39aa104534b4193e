// Pin registers of the slice, one flop next to every port in both directions
module cab_slice_pins (
  input  logic         clk,
  input  logic         rst_n,
  output logic         core_rst_n,

  // dispatcher loads
  input  logic         dsp_in_valid,
  input  logic [1:0]   dsp_in_kind,
  input  logic [8:0]   dsp_in_index,
  input  logic [511:0] dsp_in_data,
  output logic         dsp_in_credit,
  output logic         dsp_valid,
  output logic [1:0]   dsp_kind,
  output logic [8:0]   dsp_index,
  output logic [511:0] dsp_data,
  input  logic         dsp_credit,

  // results
  output logic         res_out_valid,
  output logic [223:0] res_out_data,
  output logic [10:0]  res_out_tag,
  output logic [1:0]   res_out_kind,
  input  logic         res_out_credit,
  input  logic         res_valid,
  input  logic [223:0] res_data,
  input  logic [10:0]  res_tag,
  input  logic [1:0]   res_kind,
  output logic         res_credit,

  // arriving flits
  input  logic         rho_in_valid,
  input  logic         rho_in_last,
  input  logic [255:0] rho_in_data,
  output logic         rho_in_credit,
  output logic         arrive_valid,
  output logic         arrive_last,
  output logic [255:0] arrive_data,
  input  logic         arrive_credit,

  // departing flits
  output logic         rho_out_valid,
  output logic         rho_out_last,
  output logic [255:0] rho_out_data,
  input  logic         rho_out_credit,
  input  logic         depart_valid,
  input  logic         depart_last,
  input  logic [255:0] depart_data,
  output logic         depart_credit,

  // reservations
  output logic         rsv_req_valid,
  output logic [2:0]   rsv_req_dest,
  output logic [2:0]   rsv_req_count,
  input  logic         rsv_ans_valid,
  input  logic         rsv_ans_grant,
  input  logic [35:0]  rsv_ans_entries,
  input  logic [7:0]   rsv_ans_desc,
  input  logic         rsv_ask_valid,
  input  logic [2:0]   rsv_ask_count,
  output logic         rsv_give_valid,
  output logic         rsv_give_grant,
  output logic [35:0]  rsv_give_entries,
  output logic [7:0]   rsv_give_desc,
  input  logic         req_valid,
  input  logic [2:0]   req_dest,
  input  logic [2:0]   req_count,
  output logic         ans_valid,
  output logic         ans_grant,
  output logic [35:0]  ans_entries,
  output logic [7:0]   ans_desc,
  output logic         ask_valid,
  output logic [2:0]   ask_count,
  input  logic         give_valid,
  input  logic         give_grant,
  input  logic [35:0]  give_entries,
  input  logic [7:0]   give_desc,

  // configuration
  input  logic [1:0]   cfg_slice_id,
  input  logic [7:0]   cfg_cap,
  input  logic [15:0]  cfg_tol,
  input  logic         cfg_rehome_en,
  input  logic [31:0]  cfg_x_lo,
  input  logic [31:0]  cfg_x_mid,
  input  logic [31:0]  cfg_x_hi,
  input  logic [31:0]  cfg_y_lo,
  input  logic [31:0]  cfg_y_mid,
  input  logic [31:0]  cfg_y_hi,
  output logic [1:0]   slice_id,
  output logic [7:0]   cap,
  output logic [15:0]  tol,
  output logic         rehome_en,
  output logic [31:0]  x_lo,
  output logic [31:0]  x_mid,
  output logic [31:0]  x_hi,
  output logic [31:0]  y_lo,
  output logic [31:0]  y_mid,
  output logic [31:0]  y_hi,

  // status
  output logic [15:0]  sts_clusters,
  output logic [15:0]  sts_capped,
  output logic [15:0]  sts_moves,
  input  logic [15:0]  count_clusters,
  input  logic [15:0]  count_capped,
  input  logic [15:0]  count_moves
);

  // Reset flop
  // The slice's own reset is the pin reset delayed by one cycle, so the pin
  // flops below see the same reset as the logic behind them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // Inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dsp_valid    <= 1'b0;
      dsp_kind     <= '0;
      dsp_index    <= '0;
      dsp_data     <= '0;
      res_credit   <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_last  <= 1'b0;
      arrive_data  <= '0;
      depart_credit <= 1'b0;
      ans_valid    <= 1'b0;
      ans_grant    <= 1'b0;
      ans_entries  <= '0;
      ans_desc     <= '0;
      ask_valid    <= 1'b0;
      ask_count    <= '0;
      slice_id     <= '0;
      cap          <= '0;
      tol          <= '0;
      rehome_en    <= 1'b0;
      x_lo         <= '0;
      x_mid        <= '0;
      x_hi         <= '0;
      y_lo         <= '0;
      y_mid        <= '0;
      y_hi         <= '0;
    end else begin
      dsp_valid    <= dsp_in_valid;
      dsp_kind     <= dsp_in_kind;
      dsp_index    <= dsp_in_index;
      dsp_data     <= dsp_in_data;
      res_credit   <= res_out_credit;
      arrive_valid <= rho_in_valid;
      arrive_last  <= rho_in_last;
      arrive_data  <= rho_in_data;
      depart_credit <= rho_out_credit;
      ans_valid    <= rsv_ans_valid;
      ans_grant    <= rsv_ans_grant;
      ans_entries  <= rsv_ans_entries;
      ans_desc     <= rsv_ans_desc;
      ask_valid    <= rsv_ask_valid;
      ask_count    <= rsv_ask_count;
      slice_id     <= cfg_slice_id;
      cap          <= cfg_cap;
      tol          <= cfg_tol;
      rehome_en    <= cfg_rehome_en;
      x_lo         <= cfg_x_lo;
      x_mid        <= cfg_x_mid;
      x_hi         <= cfg_x_hi;
      y_lo         <= cfg_y_lo;
      y_mid        <= cfg_y_mid;
      y_hi         <= cfg_y_hi;
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dsp_in_credit    <= 1'b0;
      res_out_valid    <= 1'b0;
      res_out_data     <= '0;
      res_out_tag      <= '0;
      res_out_kind     <= '0;
      rho_in_credit    <= 1'b0;
      rho_out_valid    <= 1'b0;
      rho_out_last     <= 1'b0;
      rho_out_data     <= '0;
      rsv_req_valid    <= 1'b0;
      rsv_req_dest     <= '0;
      rsv_req_count    <= '0;
      rsv_give_valid   <= 1'b0;
      rsv_give_grant   <= 1'b0;
      rsv_give_entries <= '0;
      rsv_give_desc    <= '0;
      sts_clusters     <= '0;
      sts_capped       <= '0;
      sts_moves        <= '0;
    end else begin
      dsp_in_credit    <= dsp_credit;
      res_out_valid    <= res_valid;
      res_out_data     <= res_data;
      res_out_tag      <= res_tag;
      res_out_kind     <= res_kind;
      rho_in_credit    <= arrive_credit;
      rho_out_valid    <= depart_valid;
      rho_out_last     <= depart_last;
      rho_out_data     <= depart_data;
      rsv_req_valid    <= req_valid;
      rsv_req_dest     <= req_dest;
      rsv_req_count    <= req_count;
      rsv_give_valid   <= give_valid;
      rsv_give_grant   <= give_grant;
      rsv_give_entries <= give_entries;
      rsv_give_desc    <= give_desc;
      sts_clusters     <= count_clusters;
      sts_capped       <= count_capped;
      sts_moves        <= count_moves;
    end
  end

endmodule
