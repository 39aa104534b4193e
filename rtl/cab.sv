// Cluster atom buffer: four slices around the spine, which holds the
// integrator and router links, the dispatcher and result merge, the
// rehoming engine, the bond-type table, the register ring and the force
// pass-through. Every signal between the spine and a slice crosses a flop on
// each side of the slice boundary.
module cab (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         int_in_valid,
  input  logic [511:0] int_in_data,
  output logic         int_in_ready,

  output logic         int_out_valid,
  output logic [511:0] int_out_data,
  input  logic         int_out_ready,

  input  logic         rtr_in_valid,
  input  logic         rtr_in_last,
  input  logic [255:0] rtr_in_data,
  output logic         rtr_in_credit,
  input  logic         rtr_in_up,

  output logic         rtr_out_valid,
  output logic         rtr_out_last,
  output logic [255:0] rtr_out_data,
  input  logic         rtr_out_credit,
  output logic         rtr_out_up,

  input  logic         force_in_valid,
  input  logic [511:0] force_in_data,
  output logic         force_out_valid,
  output logic [511:0] force_out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // Resets: copies of the second stage for the slices, the links, the
  // register block, dispatcher, merge and rehoming engine, and the two
  // integrator stages
  localparam int RESET_REGS     = 0;
  localparam int RESET_DISPATCH = 1;
  localparam int RESET_MERGE    = 2;
  localparam int RESET_REHOME   = 3;
  localparam int RESET_LINK     = 4;
  localparam int RESET_INT_IN   = 8;
  localparam int RESET_INT_OUT  = 9;

  logic [3:0] slice_rst_n;
  logic [9:0] top_rst_n;

  cab_reset_pipe #(
    .SLICES (4),
    .GROUPS (10)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // Force-return pass-through, one stage at each edge
  logic [512:0] force_middle;

  cab_force_stage #(
    .WIDTH (513)
  ) u_force_north (
    .clk (clk),
    .d   ({force_in_valid, force_in_data}),
    .q   (force_middle)
  );

  cab_force_stage #(
    .WIDTH (513)
  ) u_force_south (
    .clk (clk),
    .d   (force_middle),
    .q   ({force_out_valid, force_out_data})
  );

  // Register ring and register block
  logic        ring_request;
  logic        ring_acknowledge;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic [31:0] read_value;

  logic        cfg_load_mode;
  logic        cfg_rehome_en;
  logic [7:0]  cfg_cap;
  logic [15:0] cfg_tol;
  logic [31:0] cfg_x_lo;
  logic [31:0] cfg_x_mid;
  logic [31:0] cfg_x_hi;
  logic [31:0] cfg_y_lo;
  logic [31:0] cfg_y_mid;
  logic [31:0] cfg_y_hi;
  logic [31:0] cfg_inv_dt;
  logic [3:0]  cfg_node;

  logic        btt_write_en;
  logic [7:0]  btt_write_addr;
  logic [63:0] btt_write_data;

  logic [63:0] sts_clusters;
  logic [63:0] sts_capped;
  logic [63:0] sts_moves;
  logic        link_up;
  logic        inbound_busy;

  cab_ring_node u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .request     (ring_request),
    .acknowledge (ring_acknowledge),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_data   (held_data),
    .read_value  (read_value)
  );

  cab_regs u_regs (
    .clk              (clk),
    .rst_n            (top_rst_n[RESET_REGS]),
    .request          (ring_request),
    .acknowledge      (ring_acknowledge),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_data        (held_data),
    .read_value       (read_value),
    .cfg_load_mode    (cfg_load_mode),
    .cfg_rehome_en    (cfg_rehome_en),
    .cfg_cap          (cfg_cap),
    .cfg_tol          (cfg_tol),
    .cfg_x_lo         (cfg_x_lo),
    .cfg_x_mid        (cfg_x_mid),
    .cfg_x_hi         (cfg_x_hi),
    .cfg_y_lo         (cfg_y_lo),
    .cfg_y_mid        (cfg_y_mid),
    .cfg_y_hi         (cfg_y_hi),
    .cfg_inv_dt       (cfg_inv_dt),
    .cfg_node         (cfg_node),
    .btt_write_en     (btt_write_en),
    .btt_write_addr   (btt_write_addr),
    .btt_write_data   (btt_write_data),
    .sts_clusters     (sts_clusters),
    .sts_capped       (sts_capped),
    .sts_moves        (sts_moves),
    .sts_link_up      (link_up),
    .sts_inbound_busy (inbound_busy)
  );

  // Integrator input, dispatcher and bond-type table
  logic         in_valid;
  logic         in_ready;
  logic [511:0] in_data;
  logic         stage_in_ready;

  logic         btt_read_en;
  logic [7:0]   btt_read_addr;
  logic         btt_read_grant;
  logic [63:0]  btt_read_data;

  logic [3:0]   dsp_valid;
  logic [1:0]   dsp_kind;
  logic [8:0]   dsp_index;
  logic [511:0] dsp_data;
  logic [3:0]   dsp_credit;

  cab_int_in_stage #(
    .WIDTH (512)
  ) u_int_in (
    .clk        (clk),
    .rst_n      (top_rst_n[RESET_INT_IN]),
    .port_rst_n (rst_n),
    .in_valid   (int_in_valid),
    .in_ready   (stage_in_ready),
    .in_data    (int_in_data),
    .out_valid  (in_valid),
    .out_ready  (in_ready),
    .out_data   (in_data)
  );

  cab_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (top_rst_n[RESET_DISPATCH]),
    .load_mode      (cfg_load_mode),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .btt_read_en    (btt_read_en),
    .btt_read_addr  (btt_read_addr),
    .btt_read_grant (btt_read_grant),
    .btt_read_data  (btt_read_data),
    .dsp_credit     (dsp_credit),
    .dsp_valid      (dsp_valid),
    .dsp_kind       (dsp_kind),
    .dsp_index      (dsp_index),
    .dsp_data       (dsp_data)
  );

  cab_bond_table u_btt (
    .clk        (clk),
    .write_en   (btt_write_en),
    .write_addr (btt_write_addr),
    .write_data (btt_write_data),
    .read_en    (btt_read_en),
    .read_addr  (btt_read_addr),
    .read_grant (btt_read_grant),
    .read_data  (btt_read_data)
  );

  // Result merge and integrator output
  logic [3:0]   res_valid;
  logic [895:0] res_data;
  logic [43:0]  res_tag;
  logic [7:0]   res_kind;
  logic [3:0]   res_credit;

  logic         merge_valid;
  logic         merge_ready;
  logic [511:0] merge_data;
  logic         stage_out_valid;

  cab_result_merge #(
    .DEPTH (4)
  ) u_merge (
    .clk        (clk),
    .rst_n      (top_rst_n[RESET_MERGE]),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .res_kind   (res_kind),
    .res_credit (res_credit),
    .out_valid  (merge_valid),
    .out_ready  (merge_ready),
    .out_data   (merge_data)
  );

  cab_int_out_stage #(
    .WIDTH (512)
  ) u_int_out (
    .clk        (clk),
    .rst_n      (top_rst_n[RESET_INT_OUT]),
    .port_rst_n (rst_n),
    .in_valid   (merge_valid),
    .in_ready   (merge_ready),
    .in_data    (merge_data),
    .out_valid  (stage_out_valid),
    .out_ready  (int_out_ready),
    .out_data   (int_out_data)
  );

  // Rehoming engine; its router side holds the east-edge stage itself
  logic [3:0]    up_valid;
  logic [3:0]    up_last;
  logic [1023:0] up_data;
  logic [3:0]    up_credit;
  logic [3:0]    down_valid;
  logic [3:0]    down_last;
  logic [1023:0] down_data;
  logic [3:0]    down_credit;
  logic [3:0]    req_valid;
  logic [11:0]   req_dest;
  logic [11:0]   req_count;
  logic [3:0]    ans_valid;
  logic [3:0]    ans_grant;
  logic [143:0]  ans_entries;
  logic [31:0]   ans_desc;
  logic [3:0]    ask_valid;
  logic [11:0]   ask_count;
  logic [3:0]    give_valid;
  logic [3:0]    give_grant;
  logic [143:0]  give_entries;
  logic [31:0]   give_desc;
  logic [3:0]    slice_clear;
  logic          link_in_credit;
  logic          link_out_valid;
  logic          link_out_up;

  // A slice clear also ends the live reservations that the top holds on that slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slice_clear[s] = dsp_valid[s] && dsp_kind == 2'd3;
    end
  end

  cab_rehome_top u_rehome (
    .clk           (clk),
    .rst_n         (top_rst_n[RESET_REHOME]),
    .node_id       (cfg_node),
    .rehome_en     (cfg_rehome_en),
    .slice_clear   (slice_clear),
    .up_valid      (up_valid),
    .up_last       (up_last),
    .up_data       (up_data),
    .up_credit     (up_credit),
    .down_valid    (down_valid),
    .down_last     (down_last),
    .down_data     (down_data),
    .down_credit   (down_credit),
    .req_valid     (req_valid),
    .req_dest      (req_dest),
    .req_count     (req_count),
    .ans_valid     (ans_valid),
    .ans_grant     (ans_grant),
    .ans_entries   (ans_entries),
    .ans_desc      (ans_desc),
    .ask_valid     (ask_valid),
    .ask_count     (ask_count),
    .give_valid    (give_valid),
    .give_grant    (give_grant),
    .give_entries  (give_entries),
    .give_desc     (give_desc),
    .rtr_in_valid  (rtr_in_valid),
    .rtr_in_last   (rtr_in_last),
    .rtr_in_data   (rtr_in_data),
    .rtr_in_credit (link_in_credit),
    .rtr_in_up     (rtr_in_up),
    .rtr_out_valid (link_out_valid),
    .rtr_out_last  (rtr_out_last),
    .rtr_out_data  (rtr_out_data),
    .rtr_out_credit (rtr_out_credit),
    .rtr_out_up    (link_out_up),
    .link_up       (link_up),
    .inbound_busy  (inbound_busy)
  );

  // Reset gates at the ports
  // No port accepts or offers a transfer while the logic behind it is in
  // reset. The integrator stages and the router link are registers, which
  // fall no sooner than one edge after rst_n is first sampled low, and the
  // router link's registers only two and three edges into a reset, behind the
  // reset pipeline. The rst_n pin therefore gates the five outputs within the
  // cycle, so that they are low at every edge at which rst_n is low, the first
  // included. After the reset the registers behind them hold their reset
  // values until their own reset ends, so the ports open as those registers
  // do.
  assign int_in_ready  = stage_in_ready & rst_n;
  assign int_out_valid = stage_out_valid & rst_n;
  assign rtr_in_credit = link_in_credit & rst_n;
  assign rtr_out_valid = link_out_valid & rst_n;
  assign rtr_out_up    = link_out_up & rst_n;

  // Slice pins

  logic         pin_dsp_in_valid [4];
  logic [1:0]   pin_dsp_in_kind [4];
  logic [8:0]   pin_dsp_in_index [4];
  logic [511:0] pin_dsp_in_data [4];
  logic         pin_res_out_credit [4];
  logic         pin_rho_in_valid [4];
  logic         pin_rho_in_last [4];
  logic [255:0] pin_rho_in_data [4];
  logic         pin_rho_out_credit [4];
  logic         pin_rsv_ans_valid [4];
  logic         pin_rsv_ans_grant [4];
  logic [35:0]  pin_rsv_ans_entries [4];
  logic [7:0]   pin_rsv_ans_desc [4];
  logic         pin_rsv_ask_valid [4];
  logic [2:0]   pin_rsv_ask_count [4];
  logic [7:0]   pin_cfg_cap [4];
  logic [15:0]  pin_cfg_tol [4];
  logic         pin_cfg_rehome_en [4];
  logic [31:0]  pin_cfg_x_lo [4];
  logic [31:0]  pin_cfg_x_mid [4];
  logic [31:0]  pin_cfg_x_hi [4];
  logic [31:0]  pin_cfg_y_lo [4];
  logic [31:0]  pin_cfg_y_mid [4];
  logic [31:0]  pin_cfg_y_hi [4];
  logic [31:0]  pin_cfg_inv_dt [4];
  logic         pin_dsp_in_credit [4];
  logic         pin_res_out_valid [4];
  logic [223:0] pin_res_out_data [4];
  logic [10:0]  pin_res_out_tag [4];
  logic [1:0]   pin_res_out_kind [4];
  logic         pin_rho_in_credit [4];
  logic         pin_rho_out_valid [4];
  logic         pin_rho_out_last [4];
  logic [255:0] pin_rho_out_data [4];
  logic         pin_rsv_req_valid [4];
  logic [2:0]   pin_rsv_req_dest [4];
  logic [2:0]   pin_rsv_req_count [4];
  logic         pin_rsv_give_valid [4];
  logic         pin_rsv_give_grant [4];
  logic [35:0]  pin_rsv_give_entries [4];
  logic [7:0]   pin_rsv_give_desc [4];
  logic [15:0]  pin_sts_clusters [4];
  logic [15:0]  pin_sts_capped [4];
  logic [15:0]  pin_sts_moves [4];

  // The top's own chains are stitched after placement and read low until then
  assign scan_out[7:0] = 8'd0;

  // Slice scan inputs
  // Held low outside shift, so the long wires into the slices stay quiet in
  // functional mode. The layout keeps the gate next to each slice's pin.
  logic [31:0] slice_scan_in;

  assign slice_scan_in = scan_in[39:8] & {32{scan_en}};

  // The slices' places are tied off, since a constant pin needs no flop.

  // Slice 0 (NW)
  cab_slice_link u_link_0 (
    .clk                    (clk),
    .rst_n                  (top_rst_n[RESET_LINK + 0]),
    .top_dsp_in_valid       (dsp_valid[0]),
    .top_dsp_in_kind        (dsp_kind),
    .top_dsp_in_index       (dsp_index),
    .top_dsp_in_data        (dsp_data),
    .top_res_out_credit     (res_credit[0]),
    .top_rho_in_valid       (down_valid[0]),
    .top_rho_in_last        (down_last[0]),
    .top_rho_in_data        (down_data[255:0]),
    .top_rho_out_credit     (up_credit[0]),
    .top_rsv_ans_valid      (ans_valid[0]),
    .top_rsv_ans_grant      (ans_grant[0]),
    .top_rsv_ans_entries    (ans_entries[35:0]),
    .top_rsv_ans_desc       (ans_desc[7:0]),
    .top_rsv_ask_valid      (ask_valid[0]),
    .top_rsv_ask_count      (ask_count[2:0]),
    .top_cfg_cap            (cfg_cap),
    .top_cfg_tol            (cfg_tol),
    .top_cfg_rehome_en      (cfg_rehome_en),
    .top_cfg_x_lo           (cfg_x_lo),
    .top_cfg_x_mid          (cfg_x_mid),
    .top_cfg_x_hi           (cfg_x_hi),
    .top_cfg_y_lo           (cfg_y_lo),
    .top_cfg_y_mid          (cfg_y_mid),
    .top_cfg_y_hi           (cfg_y_hi),
    .top_cfg_inv_dt         (cfg_inv_dt),
    .slice_dsp_in_valid     (pin_dsp_in_valid[0]),
    .slice_dsp_in_kind      (pin_dsp_in_kind[0]),
    .slice_dsp_in_index     (pin_dsp_in_index[0]),
    .slice_dsp_in_data      (pin_dsp_in_data[0]),
    .slice_res_out_credit   (pin_res_out_credit[0]),
    .slice_rho_in_valid     (pin_rho_in_valid[0]),
    .slice_rho_in_last      (pin_rho_in_last[0]),
    .slice_rho_in_data      (pin_rho_in_data[0]),
    .slice_rho_out_credit   (pin_rho_out_credit[0]),
    .slice_rsv_ans_valid    (pin_rsv_ans_valid[0]),
    .slice_rsv_ans_grant    (pin_rsv_ans_grant[0]),
    .slice_rsv_ans_entries  (pin_rsv_ans_entries[0]),
    .slice_rsv_ans_desc     (pin_rsv_ans_desc[0]),
    .slice_rsv_ask_valid    (pin_rsv_ask_valid[0]),
    .slice_rsv_ask_count    (pin_rsv_ask_count[0]),
    .slice_cfg_cap          (pin_cfg_cap[0]),
    .slice_cfg_tol          (pin_cfg_tol[0]),
    .slice_cfg_rehome_en    (pin_cfg_rehome_en[0]),
    .slice_cfg_x_lo         (pin_cfg_x_lo[0]),
    .slice_cfg_x_mid        (pin_cfg_x_mid[0]),
    .slice_cfg_x_hi         (pin_cfg_x_hi[0]),
    .slice_cfg_y_lo         (pin_cfg_y_lo[0]),
    .slice_cfg_y_mid        (pin_cfg_y_mid[0]),
    .slice_cfg_y_hi         (pin_cfg_y_hi[0]),
    .slice_cfg_inv_dt       (pin_cfg_inv_dt[0]),
    .slice_dsp_in_credit    (pin_dsp_in_credit[0]),
    .slice_res_out_valid    (pin_res_out_valid[0]),
    .slice_res_out_data     (pin_res_out_data[0]),
    .slice_res_out_tag      (pin_res_out_tag[0]),
    .slice_res_out_kind     (pin_res_out_kind[0]),
    .slice_rho_in_credit    (pin_rho_in_credit[0]),
    .slice_rho_out_valid    (pin_rho_out_valid[0]),
    .slice_rho_out_last     (pin_rho_out_last[0]),
    .slice_rho_out_data     (pin_rho_out_data[0]),
    .slice_rsv_req_valid    (pin_rsv_req_valid[0]),
    .slice_rsv_req_dest     (pin_rsv_req_dest[0]),
    .slice_rsv_req_count    (pin_rsv_req_count[0]),
    .slice_rsv_give_valid   (pin_rsv_give_valid[0]),
    .slice_rsv_give_grant   (pin_rsv_give_grant[0]),
    .slice_rsv_give_entries (pin_rsv_give_entries[0]),
    .slice_rsv_give_desc    (pin_rsv_give_desc[0]),
    .slice_sts_clusters     (pin_sts_clusters[0]),
    .slice_sts_capped       (pin_sts_capped[0]),
    .slice_sts_moves        (pin_sts_moves[0]),
    .top_dsp_in_credit      (dsp_credit[0]),
    .top_res_out_valid      (res_valid[0]),
    .top_res_out_data       (res_data[223:0]),
    .top_res_out_tag        (res_tag[10:0]),
    .top_res_out_kind       (res_kind[1:0]),
    .top_rho_in_credit      (down_credit[0]),
    .top_rho_out_valid      (up_valid[0]),
    .top_rho_out_last       (up_last[0]),
    .top_rho_out_data       (up_data[255:0]),
    .top_rsv_req_valid      (req_valid[0]),
    .top_rsv_req_dest       (req_dest[2:0]),
    .top_rsv_req_count      (req_count[2:0]),
    .top_rsv_give_valid     (give_valid[0]),
    .top_rsv_give_grant     (give_grant[0]),
    .top_rsv_give_entries   (give_entries[35:0]),
    .top_rsv_give_desc      (give_desc[7:0]),
    .top_sts_clusters       (sts_clusters[15:0]),
    .top_sts_capped         (sts_capped[15:0]),
    .top_sts_moves          (sts_moves[15:0])
  );

  cab_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .dsp_in_valid     (pin_dsp_in_valid[0]),
    .dsp_in_kind      (pin_dsp_in_kind[0]),
    .dsp_in_index     (pin_dsp_in_index[0]),
    .dsp_in_data      (pin_dsp_in_data[0]),
    .dsp_in_credit    (pin_dsp_in_credit[0]),
    .res_out_valid    (pin_res_out_valid[0]),
    .res_out_data     (pin_res_out_data[0]),
    .res_out_tag      (pin_res_out_tag[0]),
    .res_out_kind     (pin_res_out_kind[0]),
    .res_out_credit   (pin_res_out_credit[0]),
    .rho_in_valid     (pin_rho_in_valid[0]),
    .rho_in_last      (pin_rho_in_last[0]),
    .rho_in_data      (pin_rho_in_data[0]),
    .rho_in_credit    (pin_rho_in_credit[0]),
    .rho_out_valid    (pin_rho_out_valid[0]),
    .rho_out_last     (pin_rho_out_last[0]),
    .rho_out_data     (pin_rho_out_data[0]),
    .rho_out_credit   (pin_rho_out_credit[0]),
    .rsv_req_valid    (pin_rsv_req_valid[0]),
    .rsv_req_dest     (pin_rsv_req_dest[0]),
    .rsv_req_count    (pin_rsv_req_count[0]),
    .rsv_ans_valid    (pin_rsv_ans_valid[0]),
    .rsv_ans_grant    (pin_rsv_ans_grant[0]),
    .rsv_ans_entries  (pin_rsv_ans_entries[0]),
    .rsv_ans_desc     (pin_rsv_ans_desc[0]),
    .rsv_ask_valid    (pin_rsv_ask_valid[0]),
    .rsv_ask_count    (pin_rsv_ask_count[0]),
    .rsv_give_valid   (pin_rsv_give_valid[0]),
    .rsv_give_grant   (pin_rsv_give_grant[0]),
    .rsv_give_entries (pin_rsv_give_entries[0]),
    .rsv_give_desc    (pin_rsv_give_desc[0]),
    .cfg_slice_id     (2'd0),
    .cfg_cap          (pin_cfg_cap[0]),
    .cfg_tol          (pin_cfg_tol[0]),
    .cfg_rehome_en    (pin_cfg_rehome_en[0]),
    .cfg_x_lo         (pin_cfg_x_lo[0]),
    .cfg_x_mid        (pin_cfg_x_mid[0]),
    .cfg_x_hi         (pin_cfg_x_hi[0]),
    .cfg_y_lo         (pin_cfg_y_lo[0]),
    .cfg_y_mid        (pin_cfg_y_mid[0]),
    .cfg_y_hi         (pin_cfg_y_hi[0]),
    .cfg_inv_dt       (pin_cfg_inv_dt[0]),
    .sts_clusters     (pin_sts_clusters[0]),
    .sts_capped       (pin_sts_capped[0]),
    .sts_moves        (pin_sts_moves[0]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[7:0]),
    .scan_out         (scan_out[15:8])
  );

  // Slice 1 (NE)
  cab_slice_link u_link_1 (
    .clk                    (clk),
    .rst_n                  (top_rst_n[RESET_LINK + 1]),
    .top_dsp_in_valid       (dsp_valid[1]),
    .top_dsp_in_kind        (dsp_kind),
    .top_dsp_in_index       (dsp_index),
    .top_dsp_in_data        (dsp_data),
    .top_res_out_credit     (res_credit[1]),
    .top_rho_in_valid       (down_valid[1]),
    .top_rho_in_last        (down_last[1]),
    .top_rho_in_data        (down_data[511:256]),
    .top_rho_out_credit     (up_credit[1]),
    .top_rsv_ans_valid      (ans_valid[1]),
    .top_rsv_ans_grant      (ans_grant[1]),
    .top_rsv_ans_entries    (ans_entries[71:36]),
    .top_rsv_ans_desc       (ans_desc[15:8]),
    .top_rsv_ask_valid      (ask_valid[1]),
    .top_rsv_ask_count      (ask_count[5:3]),
    .top_cfg_cap            (cfg_cap),
    .top_cfg_tol            (cfg_tol),
    .top_cfg_rehome_en      (cfg_rehome_en),
    .top_cfg_x_lo           (cfg_x_lo),
    .top_cfg_x_mid          (cfg_x_mid),
    .top_cfg_x_hi           (cfg_x_hi),
    .top_cfg_y_lo           (cfg_y_lo),
    .top_cfg_y_mid          (cfg_y_mid),
    .top_cfg_y_hi           (cfg_y_hi),
    .top_cfg_inv_dt         (cfg_inv_dt),
    .slice_dsp_in_valid     (pin_dsp_in_valid[1]),
    .slice_dsp_in_kind      (pin_dsp_in_kind[1]),
    .slice_dsp_in_index     (pin_dsp_in_index[1]),
    .slice_dsp_in_data      (pin_dsp_in_data[1]),
    .slice_res_out_credit   (pin_res_out_credit[1]),
    .slice_rho_in_valid     (pin_rho_in_valid[1]),
    .slice_rho_in_last      (pin_rho_in_last[1]),
    .slice_rho_in_data      (pin_rho_in_data[1]),
    .slice_rho_out_credit   (pin_rho_out_credit[1]),
    .slice_rsv_ans_valid    (pin_rsv_ans_valid[1]),
    .slice_rsv_ans_grant    (pin_rsv_ans_grant[1]),
    .slice_rsv_ans_entries  (pin_rsv_ans_entries[1]),
    .slice_rsv_ans_desc     (pin_rsv_ans_desc[1]),
    .slice_rsv_ask_valid    (pin_rsv_ask_valid[1]),
    .slice_rsv_ask_count    (pin_rsv_ask_count[1]),
    .slice_cfg_cap          (pin_cfg_cap[1]),
    .slice_cfg_tol          (pin_cfg_tol[1]),
    .slice_cfg_rehome_en    (pin_cfg_rehome_en[1]),
    .slice_cfg_x_lo         (pin_cfg_x_lo[1]),
    .slice_cfg_x_mid        (pin_cfg_x_mid[1]),
    .slice_cfg_x_hi         (pin_cfg_x_hi[1]),
    .slice_cfg_y_lo         (pin_cfg_y_lo[1]),
    .slice_cfg_y_mid        (pin_cfg_y_mid[1]),
    .slice_cfg_y_hi         (pin_cfg_y_hi[1]),
    .slice_cfg_inv_dt       (pin_cfg_inv_dt[1]),
    .slice_dsp_in_credit    (pin_dsp_in_credit[1]),
    .slice_res_out_valid    (pin_res_out_valid[1]),
    .slice_res_out_data     (pin_res_out_data[1]),
    .slice_res_out_tag      (pin_res_out_tag[1]),
    .slice_res_out_kind     (pin_res_out_kind[1]),
    .slice_rho_in_credit    (pin_rho_in_credit[1]),
    .slice_rho_out_valid    (pin_rho_out_valid[1]),
    .slice_rho_out_last     (pin_rho_out_last[1]),
    .slice_rho_out_data     (pin_rho_out_data[1]),
    .slice_rsv_req_valid    (pin_rsv_req_valid[1]),
    .slice_rsv_req_dest     (pin_rsv_req_dest[1]),
    .slice_rsv_req_count    (pin_rsv_req_count[1]),
    .slice_rsv_give_valid   (pin_rsv_give_valid[1]),
    .slice_rsv_give_grant   (pin_rsv_give_grant[1]),
    .slice_rsv_give_entries (pin_rsv_give_entries[1]),
    .slice_rsv_give_desc    (pin_rsv_give_desc[1]),
    .slice_sts_clusters     (pin_sts_clusters[1]),
    .slice_sts_capped       (pin_sts_capped[1]),
    .slice_sts_moves        (pin_sts_moves[1]),
    .top_dsp_in_credit      (dsp_credit[1]),
    .top_res_out_valid      (res_valid[1]),
    .top_res_out_data       (res_data[447:224]),
    .top_res_out_tag        (res_tag[21:11]),
    .top_res_out_kind       (res_kind[3:2]),
    .top_rho_in_credit      (down_credit[1]),
    .top_rho_out_valid      (up_valid[1]),
    .top_rho_out_last       (up_last[1]),
    .top_rho_out_data       (up_data[511:256]),
    .top_rsv_req_valid      (req_valid[1]),
    .top_rsv_req_dest       (req_dest[5:3]),
    .top_rsv_req_count      (req_count[5:3]),
    .top_rsv_give_valid     (give_valid[1]),
    .top_rsv_give_grant     (give_grant[1]),
    .top_rsv_give_entries   (give_entries[71:36]),
    .top_rsv_give_desc      (give_desc[15:8]),
    .top_sts_clusters       (sts_clusters[31:16]),
    .top_sts_capped         (sts_capped[31:16]),
    .top_sts_moves          (sts_moves[31:16])
  );

  cab_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .dsp_in_valid     (pin_dsp_in_valid[1]),
    .dsp_in_kind      (pin_dsp_in_kind[1]),
    .dsp_in_index     (pin_dsp_in_index[1]),
    .dsp_in_data      (pin_dsp_in_data[1]),
    .dsp_in_credit    (pin_dsp_in_credit[1]),
    .res_out_valid    (pin_res_out_valid[1]),
    .res_out_data     (pin_res_out_data[1]),
    .res_out_tag      (pin_res_out_tag[1]),
    .res_out_kind     (pin_res_out_kind[1]),
    .res_out_credit   (pin_res_out_credit[1]),
    .rho_in_valid     (pin_rho_in_valid[1]),
    .rho_in_last      (pin_rho_in_last[1]),
    .rho_in_data      (pin_rho_in_data[1]),
    .rho_in_credit    (pin_rho_in_credit[1]),
    .rho_out_valid    (pin_rho_out_valid[1]),
    .rho_out_last     (pin_rho_out_last[1]),
    .rho_out_data     (pin_rho_out_data[1]),
    .rho_out_credit   (pin_rho_out_credit[1]),
    .rsv_req_valid    (pin_rsv_req_valid[1]),
    .rsv_req_dest     (pin_rsv_req_dest[1]),
    .rsv_req_count    (pin_rsv_req_count[1]),
    .rsv_ans_valid    (pin_rsv_ans_valid[1]),
    .rsv_ans_grant    (pin_rsv_ans_grant[1]),
    .rsv_ans_entries  (pin_rsv_ans_entries[1]),
    .rsv_ans_desc     (pin_rsv_ans_desc[1]),
    .rsv_ask_valid    (pin_rsv_ask_valid[1]),
    .rsv_ask_count    (pin_rsv_ask_count[1]),
    .rsv_give_valid   (pin_rsv_give_valid[1]),
    .rsv_give_grant   (pin_rsv_give_grant[1]),
    .rsv_give_entries (pin_rsv_give_entries[1]),
    .rsv_give_desc    (pin_rsv_give_desc[1]),
    .cfg_slice_id     (2'd1),
    .cfg_cap          (pin_cfg_cap[1]),
    .cfg_tol          (pin_cfg_tol[1]),
    .cfg_rehome_en    (pin_cfg_rehome_en[1]),
    .cfg_x_lo         (pin_cfg_x_lo[1]),
    .cfg_x_mid        (pin_cfg_x_mid[1]),
    .cfg_x_hi         (pin_cfg_x_hi[1]),
    .cfg_y_lo         (pin_cfg_y_lo[1]),
    .cfg_y_mid        (pin_cfg_y_mid[1]),
    .cfg_y_hi         (pin_cfg_y_hi[1]),
    .cfg_inv_dt       (pin_cfg_inv_dt[1]),
    .sts_clusters     (pin_sts_clusters[1]),
    .sts_capped       (pin_sts_capped[1]),
    .sts_moves        (pin_sts_moves[1]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[15:8]),
    .scan_out         (scan_out[23:16])
  );

  // Slice 2 (SW)
  cab_slice_link u_link_2 (
    .clk                    (clk),
    .rst_n                  (top_rst_n[RESET_LINK + 2]),
    .top_dsp_in_valid       (dsp_valid[2]),
    .top_dsp_in_kind        (dsp_kind),
    .top_dsp_in_index       (dsp_index),
    .top_dsp_in_data        (dsp_data),
    .top_res_out_credit     (res_credit[2]),
    .top_rho_in_valid       (down_valid[2]),
    .top_rho_in_last        (down_last[2]),
    .top_rho_in_data        (down_data[767:512]),
    .top_rho_out_credit     (up_credit[2]),
    .top_rsv_ans_valid      (ans_valid[2]),
    .top_rsv_ans_grant      (ans_grant[2]),
    .top_rsv_ans_entries    (ans_entries[107:72]),
    .top_rsv_ans_desc       (ans_desc[23:16]),
    .top_rsv_ask_valid      (ask_valid[2]),
    .top_rsv_ask_count      (ask_count[8:6]),
    .top_cfg_cap            (cfg_cap),
    .top_cfg_tol            (cfg_tol),
    .top_cfg_rehome_en      (cfg_rehome_en),
    .top_cfg_x_lo           (cfg_x_lo),
    .top_cfg_x_mid          (cfg_x_mid),
    .top_cfg_x_hi           (cfg_x_hi),
    .top_cfg_y_lo           (cfg_y_lo),
    .top_cfg_y_mid          (cfg_y_mid),
    .top_cfg_y_hi           (cfg_y_hi),
    .top_cfg_inv_dt         (cfg_inv_dt),
    .slice_dsp_in_valid     (pin_dsp_in_valid[2]),
    .slice_dsp_in_kind      (pin_dsp_in_kind[2]),
    .slice_dsp_in_index     (pin_dsp_in_index[2]),
    .slice_dsp_in_data      (pin_dsp_in_data[2]),
    .slice_res_out_credit   (pin_res_out_credit[2]),
    .slice_rho_in_valid     (pin_rho_in_valid[2]),
    .slice_rho_in_last      (pin_rho_in_last[2]),
    .slice_rho_in_data      (pin_rho_in_data[2]),
    .slice_rho_out_credit   (pin_rho_out_credit[2]),
    .slice_rsv_ans_valid    (pin_rsv_ans_valid[2]),
    .slice_rsv_ans_grant    (pin_rsv_ans_grant[2]),
    .slice_rsv_ans_entries  (pin_rsv_ans_entries[2]),
    .slice_rsv_ans_desc     (pin_rsv_ans_desc[2]),
    .slice_rsv_ask_valid    (pin_rsv_ask_valid[2]),
    .slice_rsv_ask_count    (pin_rsv_ask_count[2]),
    .slice_cfg_cap          (pin_cfg_cap[2]),
    .slice_cfg_tol          (pin_cfg_tol[2]),
    .slice_cfg_rehome_en    (pin_cfg_rehome_en[2]),
    .slice_cfg_x_lo         (pin_cfg_x_lo[2]),
    .slice_cfg_x_mid        (pin_cfg_x_mid[2]),
    .slice_cfg_x_hi         (pin_cfg_x_hi[2]),
    .slice_cfg_y_lo         (pin_cfg_y_lo[2]),
    .slice_cfg_y_mid        (pin_cfg_y_mid[2]),
    .slice_cfg_y_hi         (pin_cfg_y_hi[2]),
    .slice_cfg_inv_dt       (pin_cfg_inv_dt[2]),
    .slice_dsp_in_credit    (pin_dsp_in_credit[2]),
    .slice_res_out_valid    (pin_res_out_valid[2]),
    .slice_res_out_data     (pin_res_out_data[2]),
    .slice_res_out_tag      (pin_res_out_tag[2]),
    .slice_res_out_kind     (pin_res_out_kind[2]),
    .slice_rho_in_credit    (pin_rho_in_credit[2]),
    .slice_rho_out_valid    (pin_rho_out_valid[2]),
    .slice_rho_out_last     (pin_rho_out_last[2]),
    .slice_rho_out_data     (pin_rho_out_data[2]),
    .slice_rsv_req_valid    (pin_rsv_req_valid[2]),
    .slice_rsv_req_dest     (pin_rsv_req_dest[2]),
    .slice_rsv_req_count    (pin_rsv_req_count[2]),
    .slice_rsv_give_valid   (pin_rsv_give_valid[2]),
    .slice_rsv_give_grant   (pin_rsv_give_grant[2]),
    .slice_rsv_give_entries (pin_rsv_give_entries[2]),
    .slice_rsv_give_desc    (pin_rsv_give_desc[2]),
    .slice_sts_clusters     (pin_sts_clusters[2]),
    .slice_sts_capped       (pin_sts_capped[2]),
    .slice_sts_moves        (pin_sts_moves[2]),
    .top_dsp_in_credit      (dsp_credit[2]),
    .top_res_out_valid      (res_valid[2]),
    .top_res_out_data       (res_data[671:448]),
    .top_res_out_tag        (res_tag[32:22]),
    .top_res_out_kind       (res_kind[5:4]),
    .top_rho_in_credit      (down_credit[2]),
    .top_rho_out_valid      (up_valid[2]),
    .top_rho_out_last       (up_last[2]),
    .top_rho_out_data       (up_data[767:512]),
    .top_rsv_req_valid      (req_valid[2]),
    .top_rsv_req_dest       (req_dest[8:6]),
    .top_rsv_req_count      (req_count[8:6]),
    .top_rsv_give_valid     (give_valid[2]),
    .top_rsv_give_grant     (give_grant[2]),
    .top_rsv_give_entries   (give_entries[107:72]),
    .top_rsv_give_desc      (give_desc[23:16]),
    .top_sts_clusters       (sts_clusters[47:32]),
    .top_sts_capped         (sts_capped[47:32]),
    .top_sts_moves          (sts_moves[47:32])
  );

  cab_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .dsp_in_valid     (pin_dsp_in_valid[2]),
    .dsp_in_kind      (pin_dsp_in_kind[2]),
    .dsp_in_index     (pin_dsp_in_index[2]),
    .dsp_in_data      (pin_dsp_in_data[2]),
    .dsp_in_credit    (pin_dsp_in_credit[2]),
    .res_out_valid    (pin_res_out_valid[2]),
    .res_out_data     (pin_res_out_data[2]),
    .res_out_tag      (pin_res_out_tag[2]),
    .res_out_kind     (pin_res_out_kind[2]),
    .res_out_credit   (pin_res_out_credit[2]),
    .rho_in_valid     (pin_rho_in_valid[2]),
    .rho_in_last      (pin_rho_in_last[2]),
    .rho_in_data      (pin_rho_in_data[2]),
    .rho_in_credit    (pin_rho_in_credit[2]),
    .rho_out_valid    (pin_rho_out_valid[2]),
    .rho_out_last     (pin_rho_out_last[2]),
    .rho_out_data     (pin_rho_out_data[2]),
    .rho_out_credit   (pin_rho_out_credit[2]),
    .rsv_req_valid    (pin_rsv_req_valid[2]),
    .rsv_req_dest     (pin_rsv_req_dest[2]),
    .rsv_req_count    (pin_rsv_req_count[2]),
    .rsv_ans_valid    (pin_rsv_ans_valid[2]),
    .rsv_ans_grant    (pin_rsv_ans_grant[2]),
    .rsv_ans_entries  (pin_rsv_ans_entries[2]),
    .rsv_ans_desc     (pin_rsv_ans_desc[2]),
    .rsv_ask_valid    (pin_rsv_ask_valid[2]),
    .rsv_ask_count    (pin_rsv_ask_count[2]),
    .rsv_give_valid   (pin_rsv_give_valid[2]),
    .rsv_give_grant   (pin_rsv_give_grant[2]),
    .rsv_give_entries (pin_rsv_give_entries[2]),
    .rsv_give_desc    (pin_rsv_give_desc[2]),
    .cfg_slice_id     (2'd2),
    .cfg_cap          (pin_cfg_cap[2]),
    .cfg_tol          (pin_cfg_tol[2]),
    .cfg_rehome_en    (pin_cfg_rehome_en[2]),
    .cfg_x_lo         (pin_cfg_x_lo[2]),
    .cfg_x_mid        (pin_cfg_x_mid[2]),
    .cfg_x_hi         (pin_cfg_x_hi[2]),
    .cfg_y_lo         (pin_cfg_y_lo[2]),
    .cfg_y_mid        (pin_cfg_y_mid[2]),
    .cfg_y_hi         (pin_cfg_y_hi[2]),
    .cfg_inv_dt       (pin_cfg_inv_dt[2]),
    .sts_clusters     (pin_sts_clusters[2]),
    .sts_capped       (pin_sts_capped[2]),
    .sts_moves        (pin_sts_moves[2]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[23:16]),
    .scan_out         (scan_out[31:24])
  );

  // Slice 3 (SE)
  cab_slice_link u_link_3 (
    .clk                    (clk),
    .rst_n                  (top_rst_n[RESET_LINK + 3]),
    .top_dsp_in_valid       (dsp_valid[3]),
    .top_dsp_in_kind        (dsp_kind),
    .top_dsp_in_index       (dsp_index),
    .top_dsp_in_data        (dsp_data),
    .top_res_out_credit     (res_credit[3]),
    .top_rho_in_valid       (down_valid[3]),
    .top_rho_in_last        (down_last[3]),
    .top_rho_in_data        (down_data[1023:768]),
    .top_rho_out_credit     (up_credit[3]),
    .top_rsv_ans_valid      (ans_valid[3]),
    .top_rsv_ans_grant      (ans_grant[3]),
    .top_rsv_ans_entries    (ans_entries[143:108]),
    .top_rsv_ans_desc       (ans_desc[31:24]),
    .top_rsv_ask_valid      (ask_valid[3]),
    .top_rsv_ask_count      (ask_count[11:9]),
    .top_cfg_cap            (cfg_cap),
    .top_cfg_tol            (cfg_tol),
    .top_cfg_rehome_en      (cfg_rehome_en),
    .top_cfg_x_lo           (cfg_x_lo),
    .top_cfg_x_mid          (cfg_x_mid),
    .top_cfg_x_hi           (cfg_x_hi),
    .top_cfg_y_lo           (cfg_y_lo),
    .top_cfg_y_mid          (cfg_y_mid),
    .top_cfg_y_hi           (cfg_y_hi),
    .top_cfg_inv_dt         (cfg_inv_dt),
    .slice_dsp_in_valid     (pin_dsp_in_valid[3]),
    .slice_dsp_in_kind      (pin_dsp_in_kind[3]),
    .slice_dsp_in_index     (pin_dsp_in_index[3]),
    .slice_dsp_in_data      (pin_dsp_in_data[3]),
    .slice_res_out_credit   (pin_res_out_credit[3]),
    .slice_rho_in_valid     (pin_rho_in_valid[3]),
    .slice_rho_in_last      (pin_rho_in_last[3]),
    .slice_rho_in_data      (pin_rho_in_data[3]),
    .slice_rho_out_credit   (pin_rho_out_credit[3]),
    .slice_rsv_ans_valid    (pin_rsv_ans_valid[3]),
    .slice_rsv_ans_grant    (pin_rsv_ans_grant[3]),
    .slice_rsv_ans_entries  (pin_rsv_ans_entries[3]),
    .slice_rsv_ans_desc     (pin_rsv_ans_desc[3]),
    .slice_rsv_ask_valid    (pin_rsv_ask_valid[3]),
    .slice_rsv_ask_count    (pin_rsv_ask_count[3]),
    .slice_cfg_cap          (pin_cfg_cap[3]),
    .slice_cfg_tol          (pin_cfg_tol[3]),
    .slice_cfg_rehome_en    (pin_cfg_rehome_en[3]),
    .slice_cfg_x_lo         (pin_cfg_x_lo[3]),
    .slice_cfg_x_mid        (pin_cfg_x_mid[3]),
    .slice_cfg_x_hi         (pin_cfg_x_hi[3]),
    .slice_cfg_y_lo         (pin_cfg_y_lo[3]),
    .slice_cfg_y_mid        (pin_cfg_y_mid[3]),
    .slice_cfg_y_hi         (pin_cfg_y_hi[3]),
    .slice_cfg_inv_dt       (pin_cfg_inv_dt[3]),
    .slice_dsp_in_credit    (pin_dsp_in_credit[3]),
    .slice_res_out_valid    (pin_res_out_valid[3]),
    .slice_res_out_data     (pin_res_out_data[3]),
    .slice_res_out_tag      (pin_res_out_tag[3]),
    .slice_res_out_kind     (pin_res_out_kind[3]),
    .slice_rho_in_credit    (pin_rho_in_credit[3]),
    .slice_rho_out_valid    (pin_rho_out_valid[3]),
    .slice_rho_out_last     (pin_rho_out_last[3]),
    .slice_rho_out_data     (pin_rho_out_data[3]),
    .slice_rsv_req_valid    (pin_rsv_req_valid[3]),
    .slice_rsv_req_dest     (pin_rsv_req_dest[3]),
    .slice_rsv_req_count    (pin_rsv_req_count[3]),
    .slice_rsv_give_valid   (pin_rsv_give_valid[3]),
    .slice_rsv_give_grant   (pin_rsv_give_grant[3]),
    .slice_rsv_give_entries (pin_rsv_give_entries[3]),
    .slice_rsv_give_desc    (pin_rsv_give_desc[3]),
    .slice_sts_clusters     (pin_sts_clusters[3]),
    .slice_sts_capped       (pin_sts_capped[3]),
    .slice_sts_moves        (pin_sts_moves[3]),
    .top_dsp_in_credit      (dsp_credit[3]),
    .top_res_out_valid      (res_valid[3]),
    .top_res_out_data       (res_data[895:672]),
    .top_res_out_tag        (res_tag[43:33]),
    .top_res_out_kind       (res_kind[7:6]),
    .top_rho_in_credit      (down_credit[3]),
    .top_rho_out_valid      (up_valid[3]),
    .top_rho_out_last       (up_last[3]),
    .top_rho_out_data       (up_data[1023:768]),
    .top_rsv_req_valid      (req_valid[3]),
    .top_rsv_req_dest       (req_dest[11:9]),
    .top_rsv_req_count      (req_count[11:9]),
    .top_rsv_give_valid     (give_valid[3]),
    .top_rsv_give_grant     (give_grant[3]),
    .top_rsv_give_entries   (give_entries[143:108]),
    .top_rsv_give_desc      (give_desc[31:24]),
    .top_sts_clusters       (sts_clusters[63:48]),
    .top_sts_capped         (sts_capped[63:48]),
    .top_sts_moves          (sts_moves[63:48])
  );

  cab_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .dsp_in_valid     (pin_dsp_in_valid[3]),
    .dsp_in_kind      (pin_dsp_in_kind[3]),
    .dsp_in_index     (pin_dsp_in_index[3]),
    .dsp_in_data      (pin_dsp_in_data[3]),
    .dsp_in_credit    (pin_dsp_in_credit[3]),
    .res_out_valid    (pin_res_out_valid[3]),
    .res_out_data     (pin_res_out_data[3]),
    .res_out_tag      (pin_res_out_tag[3]),
    .res_out_kind     (pin_res_out_kind[3]),
    .res_out_credit   (pin_res_out_credit[3]),
    .rho_in_valid     (pin_rho_in_valid[3]),
    .rho_in_last      (pin_rho_in_last[3]),
    .rho_in_data      (pin_rho_in_data[3]),
    .rho_in_credit    (pin_rho_in_credit[3]),
    .rho_out_valid    (pin_rho_out_valid[3]),
    .rho_out_last     (pin_rho_out_last[3]),
    .rho_out_data     (pin_rho_out_data[3]),
    .rho_out_credit   (pin_rho_out_credit[3]),
    .rsv_req_valid    (pin_rsv_req_valid[3]),
    .rsv_req_dest     (pin_rsv_req_dest[3]),
    .rsv_req_count    (pin_rsv_req_count[3]),
    .rsv_ans_valid    (pin_rsv_ans_valid[3]),
    .rsv_ans_grant    (pin_rsv_ans_grant[3]),
    .rsv_ans_entries  (pin_rsv_ans_entries[3]),
    .rsv_ans_desc     (pin_rsv_ans_desc[3]),
    .rsv_ask_valid    (pin_rsv_ask_valid[3]),
    .rsv_ask_count    (pin_rsv_ask_count[3]),
    .rsv_give_valid   (pin_rsv_give_valid[3]),
    .rsv_give_grant   (pin_rsv_give_grant[3]),
    .rsv_give_entries (pin_rsv_give_entries[3]),
    .rsv_give_desc    (pin_rsv_give_desc[3]),
    .cfg_slice_id     (2'd3),
    .cfg_cap          (pin_cfg_cap[3]),
    .cfg_tol          (pin_cfg_tol[3]),
    .cfg_rehome_en    (pin_cfg_rehome_en[3]),
    .cfg_x_lo         (pin_cfg_x_lo[3]),
    .cfg_x_mid        (pin_cfg_x_mid[3]),
    .cfg_x_hi         (pin_cfg_x_hi[3]),
    .cfg_y_lo         (pin_cfg_y_lo[3]),
    .cfg_y_mid        (pin_cfg_y_mid[3]),
    .cfg_y_hi         (pin_cfg_y_hi[3]),
    .cfg_inv_dt       (pin_cfg_inv_dt[3]),
    .sts_clusters     (pin_sts_clusters[3]),
    .sts_capped       (pin_sts_capped[3]),
    .sts_moves        (pin_sts_moves[3]),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[31:24]),
    .scan_out         (scan_out[39:32])
  );

endmodule
