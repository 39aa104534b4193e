// Shift test of the slice's final netlist
`timescale 1ns/1ps
module scan_slice_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       done;

  // Shift mode: 10 ns clock, scan enable high, reset held
  always #5 clk = ~clk;

  cab_slice dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .dsp_in_valid     (1'b0),
    .dsp_in_kind      (2'd0),
    .dsp_in_index     (9'd0),
    .dsp_in_data      (512'd0),
    .dsp_in_credit    (),
    .res_out_valid    (),
    .res_out_data     (),
    .res_out_tag      (),
    .res_out_kind     (),
    .res_out_credit   (1'b0),
    .rho_in_valid     (1'b0),
    .rho_in_last      (1'b0),
    .rho_in_data      (256'd0),
    .rho_in_credit    (),
    .rho_out_valid    (),
    .rho_out_last     (),
    .rho_out_data     (),
    .rho_out_credit   (1'b0),
    .rsv_req_valid    (),
    .rsv_req_dest     (),
    .rsv_req_count    (),
    .rsv_ans_valid    (1'b0),
    .rsv_ans_grant    (1'b0),
    .rsv_ans_entries  (36'd0),
    .rsv_ans_desc     (8'd0),
    .rsv_ask_valid    (1'b0),
    .rsv_ask_count    (3'd0),
    .rsv_give_valid   (),
    .rsv_give_grant   (),
    .rsv_give_entries (),
    .rsv_give_desc    (),
    .cfg_slice_id     (2'd0),
    .cfg_cap          (8'd0),
    .cfg_tol          (16'd0),
    .cfg_rehome_en    (1'b0),
    .cfg_x_lo         (32'd0),
    .cfg_x_mid        (32'd0),
    .cfg_x_hi         (32'd0),
    .cfg_y_lo         (32'd0),
    .cfg_y_mid        (32'd0),
    .cfg_y_hi         (32'd0),
    .cfg_inv_dt       (32'd0),
    .sts_clusters     (),
    .sts_capped       (),
    .sts_moves        (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift_check u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
