// Top-side flops of one slice: every slice pin is driven or captured here,
// so a slice boundary is register to register in both directions
module cab_slice_link (
  input  logic          clk,
  input  logic          rst_n,

  // Towards the slice
  input  logic          top_dsp_in_valid,
  input  logic [1:0]    top_dsp_in_kind,
  input  logic [8:0]    top_dsp_in_index,
  input  logic [511:0]  top_dsp_in_data,
  input  logic          top_res_out_credit,
  input  logic          top_rho_in_valid,
  input  logic          top_rho_in_last,
  input  logic [255:0]  top_rho_in_data,
  input  logic          top_rho_out_credit,
  input  logic          top_rsv_ans_valid,
  input  logic          top_rsv_ans_grant,
  input  logic [35:0]   top_rsv_ans_entries,
  input  logic [7:0]    top_rsv_ans_desc,
  input  logic          top_rsv_ask_valid,
  input  logic [2:0]    top_rsv_ask_count,
  input  logic [7:0]    top_cfg_cap,
  input  logic [15:0]   top_cfg_tol,
  input  logic          top_cfg_rehome_en,
  input  logic [31:0]   top_cfg_x_lo,
  input  logic [31:0]   top_cfg_x_mid,
  input  logic [31:0]   top_cfg_x_hi,
  input  logic [31:0]   top_cfg_y_lo,
  input  logic [31:0]   top_cfg_y_mid,
  input  logic [31:0]   top_cfg_y_hi,
  input  logic [31:0]   top_cfg_inv_dt,
  output logic          slice_dsp_in_valid,
  output logic [1:0]    slice_dsp_in_kind,
  output logic [8:0]    slice_dsp_in_index,
  output logic [511:0]  slice_dsp_in_data,
  output logic          slice_res_out_credit,
  output logic          slice_rho_in_valid,
  output logic          slice_rho_in_last,
  output logic [255:0]  slice_rho_in_data,
  output logic          slice_rho_out_credit,
  output logic          slice_rsv_ans_valid,
  output logic          slice_rsv_ans_grant,
  output logic [35:0]   slice_rsv_ans_entries,
  output logic [7:0]    slice_rsv_ans_desc,
  output logic          slice_rsv_ask_valid,
  output logic [2:0]    slice_rsv_ask_count,
  output logic [7:0]    slice_cfg_cap,
  output logic [15:0]   slice_cfg_tol,
  output logic          slice_cfg_rehome_en,
  output logic [31:0]   slice_cfg_x_lo,
  output logic [31:0]   slice_cfg_x_mid,
  output logic [31:0]   slice_cfg_x_hi,
  output logic [31:0]   slice_cfg_y_lo,
  output logic [31:0]   slice_cfg_y_mid,
  output logic [31:0]   slice_cfg_y_hi,
  output logic [31:0]   slice_cfg_inv_dt,

  // From the slice
  input  logic          slice_dsp_in_credit,
  input  logic          slice_res_out_valid,
  input  logic [223:0]  slice_res_out_data,
  input  logic [10:0]   slice_res_out_tag,
  input  logic [1:0]    slice_res_out_kind,
  input  logic          slice_rho_in_credit,
  input  logic          slice_rho_out_valid,
  input  logic          slice_rho_out_last,
  input  logic [255:0]  slice_rho_out_data,
  input  logic          slice_rsv_req_valid,
  input  logic [2:0]    slice_rsv_req_dest,
  input  logic [2:0]    slice_rsv_req_count,
  input  logic          slice_rsv_give_valid,
  input  logic          slice_rsv_give_grant,
  input  logic [35:0]   slice_rsv_give_entries,
  input  logic [7:0]    slice_rsv_give_desc,
  input  logic [15:0]   slice_sts_clusters,
  input  logic [15:0]   slice_sts_capped,
  input  logic [15:0]   slice_sts_moves,
  output logic          top_dsp_in_credit,
  output logic          top_res_out_valid,
  output logic [223:0]  top_res_out_data,
  output logic [10:0]   top_res_out_tag,
  output logic [1:0]    top_res_out_kind,
  output logic          top_rho_in_credit,
  output logic          top_rho_out_valid,
  output logic          top_rho_out_last,
  output logic [255:0]  top_rho_out_data,
  output logic          top_rsv_req_valid,
  output logic [2:0]    top_rsv_req_dest,
  output logic [2:0]    top_rsv_req_count,
  output logic          top_rsv_give_valid,
  output logic          top_rsv_give_grant,
  output logic [35:0]   top_rsv_give_entries,
  output logic [7:0]    top_rsv_give_desc,
  output logic [15:0]   top_sts_clusters,
  output logic [15:0]   top_sts_capped,
  output logic [15:0]   top_sts_moves
);

  // Towards the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_dsp_in_valid    <= '0;
      slice_dsp_in_kind     <= '0;
      slice_dsp_in_index    <= '0;
      slice_dsp_in_data     <= '0;
      slice_res_out_credit  <= '0;
      slice_rho_in_valid    <= '0;
      slice_rho_in_last     <= '0;
      slice_rho_in_data     <= '0;
      slice_rho_out_credit  <= '0;
      slice_rsv_ans_valid   <= '0;
      slice_rsv_ans_grant   <= '0;
      slice_rsv_ans_entries <= '0;
      slice_rsv_ans_desc    <= '0;
      slice_rsv_ask_valid   <= '0;
      slice_rsv_ask_count   <= '0;
      slice_cfg_cap         <= '0;
      slice_cfg_tol         <= '0;
      slice_cfg_rehome_en   <= '0;
      slice_cfg_x_lo        <= '0;
      slice_cfg_x_mid       <= '0;
      slice_cfg_x_hi        <= '0;
      slice_cfg_y_lo        <= '0;
      slice_cfg_y_mid       <= '0;
      slice_cfg_y_hi        <= '0;
      slice_cfg_inv_dt      <= '0;
    end else begin
      slice_dsp_in_valid    <= top_dsp_in_valid;
      slice_dsp_in_kind     <= top_dsp_in_kind;
      slice_dsp_in_index    <= top_dsp_in_index;
      slice_dsp_in_data     <= top_dsp_in_data;
      slice_res_out_credit  <= top_res_out_credit;
      slice_rho_in_valid    <= top_rho_in_valid;
      slice_rho_in_last     <= top_rho_in_last;
      slice_rho_in_data     <= top_rho_in_data;
      slice_rho_out_credit  <= top_rho_out_credit;
      slice_rsv_ans_valid   <= top_rsv_ans_valid;
      slice_rsv_ans_grant   <= top_rsv_ans_grant;
      slice_rsv_ans_entries <= top_rsv_ans_entries;
      slice_rsv_ans_desc    <= top_rsv_ans_desc;
      slice_rsv_ask_valid   <= top_rsv_ask_valid;
      slice_rsv_ask_count   <= top_rsv_ask_count;
      slice_cfg_cap         <= top_cfg_cap;
      slice_cfg_tol         <= top_cfg_tol;
      slice_cfg_rehome_en   <= top_cfg_rehome_en;
      slice_cfg_x_lo        <= top_cfg_x_lo;
      slice_cfg_x_mid       <= top_cfg_x_mid;
      slice_cfg_x_hi        <= top_cfg_x_hi;
      slice_cfg_y_lo        <= top_cfg_y_lo;
      slice_cfg_y_mid       <= top_cfg_y_mid;
      slice_cfg_y_hi        <= top_cfg_y_hi;
      slice_cfg_inv_dt      <= top_cfg_inv_dt;
    end
  end

  // From the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_dsp_in_credit    <= '0;
      top_res_out_valid    <= '0;
      top_res_out_data     <= '0;
      top_res_out_tag      <= '0;
      top_res_out_kind     <= '0;
      top_rho_in_credit    <= '0;
      top_rho_out_valid    <= '0;
      top_rho_out_last     <= '0;
      top_rho_out_data     <= '0;
      top_rsv_req_valid    <= '0;
      top_rsv_req_dest     <= '0;
      top_rsv_req_count    <= '0;
      top_rsv_give_valid   <= '0;
      top_rsv_give_grant   <= '0;
      top_rsv_give_entries <= '0;
      top_rsv_give_desc    <= '0;
      top_sts_clusters     <= '0;
      top_sts_capped       <= '0;
      top_sts_moves        <= '0;
    end else begin
      top_dsp_in_credit    <= slice_dsp_in_credit;
      top_res_out_valid    <= slice_res_out_valid;
      top_res_out_data     <= slice_res_out_data;
      top_res_out_tag      <= slice_res_out_tag;
      top_res_out_kind     <= slice_res_out_kind;
      top_rho_in_credit    <= slice_rho_in_credit;
      top_rho_out_valid    <= slice_rho_out_valid;
      top_rho_out_last     <= slice_rho_out_last;
      top_rho_out_data     <= slice_rho_out_data;
      top_rsv_req_valid    <= slice_rsv_req_valid;
      top_rsv_req_dest     <= slice_rsv_req_dest;
      top_rsv_req_count    <= slice_rsv_req_count;
      top_rsv_give_valid   <= slice_rsv_give_valid;
      top_rsv_give_grant   <= slice_rsv_give_grant;
      top_rsv_give_entries <= slice_rsv_give_entries;
      top_rsv_give_desc    <= slice_rsv_give_desc;
      top_sts_clusters     <= slice_sts_clusters;
      top_sts_capped       <= slice_sts_capped;
      top_sts_moves        <= slice_sts_moves;
    end
  end

endmodule
