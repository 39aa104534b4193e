// One slice of the cluster atom buffer: 512 home entries, their memories,
// LANES constraint engines and the units that feed and drain them. Loads
// from the dispatcher fill the current banks, the scheduler picks clusters
// whose atoms are all loaded, gather stages them for the engines, and
// scatter returns the constrained atoms as results and next references.
module cab_slice #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dsp_in_valid,
  input  logic [1:0]   dsp_in_kind,
  input  logic [8:0]   dsp_in_index,
  input  logic [511:0] dsp_in_data,
  output logic         dsp_in_credit,

  output logic         res_out_valid,
  output logic [223:0] res_out_data,
  output logic [10:0]  res_out_tag,
  output logic [1:0]   res_out_kind,
  input  logic         res_out_credit,

  input  logic         rho_in_valid,
  input  logic         rho_in_last,
  input  logic [255:0] rho_in_data,
  output logic         rho_in_credit,

  output logic         rho_out_valid,
  output logic         rho_out_last,
  output logic [255:0] rho_out_data,
  input  logic         rho_out_credit,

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
  input  logic [31:0]  cfg_inv_dt,

  output logic [15:0]  sts_clusters,
  output logic [15:0]  sts_capped,
  output logic [15:0]  sts_moves,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Context carried through an engine: descriptor fields, descriptor index
  // and the id and mass class of every atom
  localparam int CTX_W     = 177;
  localparam int FIN_DEPTH = 2;

  // The chains are stitched after placement.
  assign scan_out = '0;

  // Pin registers
  logic         core_rst_n;
  logic         dsp_valid;
  logic [1:0]   dsp_kind;
  logic [8:0]   dsp_index;
  logic [511:0] dsp_data;
  logic         dsp_credit;
  logic         res_valid;
  logic [223:0] res_data;
  logic [10:0]  res_tag;
  logic [1:0]   res_kind;
  logic         res_credit;
  logic         arrive_flit_valid;
  logic         arrive_flit_last;
  logic [255:0] arrive_flit_data;
  logic         arrive_flit_credit;
  logic         depart_flit_valid;
  logic         depart_flit_last;
  logic [255:0] depart_flit_data;
  logic         depart_flit_credit;
  logic         req_valid;
  logic [2:0]   req_dest;
  logic [2:0]   req_count;
  logic         ans_valid;
  logic         ans_grant;
  logic [35:0]  ans_entries;
  logic [7:0]   ans_desc;
  logic         ask_valid;
  logic [2:0]   ask_count;
  logic         give_valid;
  logic         give_grant;
  logic [35:0]  give_entries;
  logic [7:0]   give_desc;
  logic [1:0]   slice_id;
  logic [7:0]   cap;
  logic [15:0]  tol;
  logic         rehome_en;
  logic [31:0]  x_lo;
  logic [31:0]  x_mid;
  logic [31:0]  x_hi;
  logic [31:0]  y_lo;
  logic [31:0]  y_mid;
  logic [31:0]  y_hi;
  logic [15:0]  count_clusters;
  logic [15:0]  count_capped;
  logic [15:0]  count_moves;

  cab_slice_pins u_pins (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .dsp_in_valid     (dsp_in_valid),
    .dsp_in_kind      (dsp_in_kind),
    .dsp_in_index     (dsp_in_index),
    .dsp_in_data      (dsp_in_data),
    .dsp_in_credit    (dsp_in_credit),
    .dsp_valid        (dsp_valid),
    .dsp_kind         (dsp_kind),
    .dsp_index        (dsp_index),
    .dsp_data         (dsp_data),
    .dsp_credit       (dsp_credit),
    .res_out_valid    (res_out_valid),
    .res_out_data     (res_out_data),
    .res_out_tag      (res_out_tag),
    .res_out_kind     (res_out_kind),
    .res_out_credit   (res_out_credit),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_tag          (res_tag),
    .res_kind         (res_kind),
    .res_credit       (res_credit),
    .rho_in_valid     (rho_in_valid),
    .rho_in_last      (rho_in_last),
    .rho_in_data      (rho_in_data),
    .rho_in_credit    (rho_in_credit),
    .arrive_valid     (arrive_flit_valid),
    .arrive_last      (arrive_flit_last),
    .arrive_data      (arrive_flit_data),
    .arrive_credit    (arrive_flit_credit),
    .rho_out_valid    (rho_out_valid),
    .rho_out_last     (rho_out_last),
    .rho_out_data     (rho_out_data),
    .rho_out_credit   (rho_out_credit),
    .depart_valid     (depart_flit_valid),
    .depart_last      (depart_flit_last),
    .depart_data      (depart_flit_data),
    .depart_credit    (depart_flit_credit),
    .rsv_req_valid    (rsv_req_valid),
    .rsv_req_dest     (rsv_req_dest),
    .rsv_req_count    (rsv_req_count),
    .rsv_ans_valid    (rsv_ans_valid),
    .rsv_ans_grant    (rsv_ans_grant),
    .rsv_ans_entries  (rsv_ans_entries),
    .rsv_ans_desc     (rsv_ans_desc),
    .rsv_ask_valid    (rsv_ask_valid),
    .rsv_ask_count    (rsv_ask_count),
    .rsv_give_valid   (rsv_give_valid),
    .rsv_give_grant   (rsv_give_grant),
    .rsv_give_entries (rsv_give_entries),
    .rsv_give_desc    (rsv_give_desc),
    .req_valid        (req_valid),
    .req_dest         (req_dest),
    .req_count        (req_count),
    .ans_valid        (ans_valid),
    .ans_grant        (ans_grant),
    .ans_entries      (ans_entries),
    .ans_desc         (ans_desc),
    .ask_valid        (ask_valid),
    .ask_count        (ask_count),
    .give_valid       (give_valid),
    .give_grant       (give_grant),
    .give_entries     (give_entries),
    .give_desc        (give_desc),
    .cfg_slice_id     (cfg_slice_id),
    .cfg_cap          (cfg_cap),
    .cfg_tol          (cfg_tol),
    .cfg_rehome_en    (cfg_rehome_en),
    .cfg_x_lo         (cfg_x_lo),
    .cfg_x_mid        (cfg_x_mid),
    .cfg_x_hi         (cfg_x_hi),
    .cfg_y_lo         (cfg_y_lo),
    .cfg_y_mid        (cfg_y_mid),
    .cfg_y_hi         (cfg_y_hi),
    .slice_id         (slice_id),
    .cap              (cap),
    .tol              (tol),
    .rehome_en        (rehome_en),
    .x_lo             (x_lo),
    .x_mid            (x_mid),
    .x_hi             (x_hi),
    .y_lo             (y_lo),
    .y_mid            (y_mid),
    .y_hi             (y_hi),
    .sts_clusters     (sts_clusters),
    .sts_capped       (sts_capped),
    .sts_moves        (sts_moves),
    .count_clusters   (count_clusters),
    .count_capped     (count_capped),
    .count_moves      (count_moves)
  );

  // Entry and descriptor state
  logic [511:0] in_cluster;
  logic [511:0] occupied;
  logic [511:0] loaded;
  logic [255:0] desc_valid;
  logic [255:0] has_ref;
  logic [255:0] in_flight;
  logic [255:0] reserved;
  logic         load_mark;
  logic [8:0]   load_entry;
  logic         occupy_set;
  logic         occupy_clear;
  logic         topo_desc_write;
  logic [7:0]   topo_desc;
  logic [35:0]  topo_entries;
  logic [2:0]   topo_natoms;
  logic         slice_clear;
  logic         topo_grant;
  logic         free_grant;
  logic         arrive_grant;
  logic [1:0]   unload;
  logic [17:0]  unload_entry;
  logic         start;
  logic [7:0]   start_desc;
  logic         retire;
  logic [7:0]   retire_desc;
  logic         free;
  logic [7:0]   free_desc;
  logic [35:0]  free_entries;
  logic [2:0]   free_natoms;
  logic         take;
  logic [7:0]   take_desc;
  logic [35:0]  take_entries;
  logic [2:0]   take_natoms;
  logic         arrive;
  logic [7:0]   arrive_desc;
  logic [35:0]  arrive_entries;
  logic [2:0]   arrive_natoms;
  logic         arrive_release;

  cab_entry_state u_state (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .load_mark       (load_mark),
    .load_entry      (load_entry),
    .occupy_set      (occupy_set),
    .occupy_clear    (occupy_clear),
    .topo_desc_write (topo_desc_write),
    .topo_desc       (topo_desc),
    .topo_entries    (topo_entries),
    .topo_natoms     (topo_natoms),
    .topo_grant      (topo_grant),
    .slice_clear     (slice_clear),
    .unload          (unload),
    .unload_entry    (unload_entry),
    .start           (start),
    .start_desc      (start_desc),
    .retire          (retire),
    .retire_desc     (retire_desc),
    .free            (free),
    .free_desc       (free_desc),
    .free_entries    (free_entries),
    .free_natoms     (free_natoms),
    .free_grant      (free_grant),
    .take            (take),
    .take_desc       (take_desc),
    .take_entries    (take_entries),
    .take_natoms     (take_natoms),
    .arrive          (arrive),
    .arrive_desc     (arrive_desc),
    .arrive_entries  (arrive_entries),
    .arrive_natoms   (arrive_natoms),
    .arrive_release  (arrive_release),
    .arrive_grant    (arrive_grant),
    .in_cluster      (in_cluster),
    .occupied        (occupied),
    .loaded          (loaded),
    .desc_valid      (desc_valid),
    .has_ref         (has_ref),
    .in_flight       (in_flight),
    .reserved        (reserved)
  );

  // Memory requests
  logic [1:0]   load_write_req;
  logic [7:0]   load_write_addr;
  logic [127:0] load_write_data;
  logic [1:0]   load_write_grant;
  logic         topo_desc_req;
  logic [7:0]   topo_desc_addr;
  logic [63:0]  topo_word;
  logic         topo_desc_grant;
  logic [1:0]   topo_bond_req;
  logic [7:0]   topo_bond_addr;
  logic [1:0]   topo_bond_grant;
  logic [1:0]   gather_cur_read;
  logic [15:0]  gather_cur_addr;
  logic [1:0]   gather_ref_req;
  logic [15:0]  gather_ref_addr;
  logic [1:0]   gather_ref_grant;
  logic [1:0]   gather_bond_read;
  logic [15:0]  gather_bond_addr;
  logic         sched_desc_read;
  logic [7:0]   sched_desc_addr;
  logic [1:0]   scatter_ref_write;
  logic [7:0]   scatter_ref_addr;
  logic [127:0] scatter_ref_data;
  logic         arrival_desc_req;
  logic [7:0]   arrival_desc_addr;
  logic [63:0]  arrival_desc_data;
  logic         arrival_desc_grant;
  logic [1:0]   rehome_bond_req;
  logic [1:0]   rehome_bond_write;
  logic [15:0]  rehome_bond_addr;
  logic [127:0] rehome_bond_data;
  logic [1:0]   rehome_bond_grant;
  logic [1:0]   arrival_ref_req;
  logic [7:0]   arrival_ref_addr;
  logic [127:0] arrival_ref_data;
  logic [1:0]   arrival_ref_grant;

  // Memory pins
  logic [1:0]   cur_enable;
  logic [1:0]   cur_write;
  logic [15:0]  cur_addr;
  logic [255:0] cur_write_data;
  logic [255:0] cur_read_data;
  logic [1:0]   ref_enable;
  logic [1:0]   ref_write;
  logic [15:0]  ref_addr;
  logic [255:0] ref_write_data;
  logic [255:0] ref_read_data;
  logic [1:0]   bond_enable;
  logic [1:0]   bond_write;
  logic [15:0]  bond_addr;
  logic [127:0] bond_write_data;
  logic [127:0] bond_read_data;
  logic         desc_enable;
  logic         desc_write;
  logic [7:0]   desc_addr;
  logic [63:0]  desc_write_data;
  logic [63:0]  desc_read_data;

  cab_sram_arbiter u_arbiter (
    .gather_cur_read    (gather_cur_read),
    .gather_cur_addr    (gather_cur_addr),
    .load_write_req     (load_write_req),
    .load_write_addr    (load_write_addr),
    .load_write_data    (load_write_data),
    .load_write_grant   (load_write_grant),
    .cur_enable         (cur_enable),
    .cur_write          (cur_write),
    .cur_addr           (cur_addr),
    .cur_write_data     (cur_write_data),
    .scatter_ref_write  (scatter_ref_write),
    .scatter_ref_addr   (scatter_ref_addr),
    .scatter_ref_data   (scatter_ref_data),
    .gather_ref_req     (gather_ref_req),
    .gather_ref_addr    (gather_ref_addr),
    .gather_ref_grant   (gather_ref_grant),
    .arrival_ref_req    (arrival_ref_req),
    .arrival_ref_addr   (arrival_ref_addr),
    .arrival_ref_data   (arrival_ref_data),
    .arrival_ref_grant  (arrival_ref_grant),
    .ref_enable         (ref_enable),
    .ref_write          (ref_write),
    .ref_addr           (ref_addr),
    .ref_write_data     (ref_write_data),
    .gather_bond_read   (gather_bond_read),
    .gather_bond_addr   (gather_bond_addr),
    .rehome_bond_req    (rehome_bond_req),
    .rehome_bond_write  (rehome_bond_write),
    .rehome_bond_addr   (rehome_bond_addr),
    .rehome_bond_data   (rehome_bond_data),
    .rehome_bond_grant  (rehome_bond_grant),
    .topo_bond_req      (topo_bond_req),
    .topo_bond_addr     (topo_bond_addr),
    .topo_bond_data     (topo_word),
    .topo_bond_grant    (topo_bond_grant),
    .bond_enable        (bond_enable),
    .bond_write         (bond_write),
    .bond_addr          (bond_addr),
    .bond_write_data    (bond_write_data),
    .sched_desc_read    (sched_desc_read),
    .sched_desc_addr    (sched_desc_addr),
    .arrival_desc_req   (arrival_desc_req),
    .arrival_desc_addr  (arrival_desc_addr),
    .arrival_desc_data  (arrival_desc_data),
    .arrival_desc_grant (arrival_desc_grant),
    .topo_desc_req      (topo_desc_req),
    .topo_desc_addr     (topo_desc_addr),
    .topo_desc_data     (topo_word),
    .topo_desc_grant    (topo_desc_grant),
    .desc_enable        (desc_enable),
    .desc_write         (desc_write),
    .desc_addr          (desc_addr),
    .desc_write_data    (desc_write_data)
  );

  // Memories
  cab_sram_256x128 u_cur_0 (
    .clk        (clk),
    .enable     (cur_enable[0]),
    .write      (cur_write[0]),
    .addr       (cur_addr[7:0]),
    .write_data (cur_write_data[127:0]),
    .read_data  (cur_read_data[127:0])
  );

  cab_sram_256x128 u_cur_1 (
    .clk        (clk),
    .enable     (cur_enable[1]),
    .write      (cur_write[1]),
    .addr       (cur_addr[15:8]),
    .write_data (cur_write_data[255:128]),
    .read_data  (cur_read_data[255:128])
  );

  cab_sram_256x128 u_ref_0 (
    .clk        (clk),
    .enable     (ref_enable[0]),
    .write      (ref_write[0]),
    .addr       (ref_addr[7:0]),
    .write_data (ref_write_data[127:0]),
    .read_data  (ref_read_data[127:0])
  );

  cab_sram_256x128 u_ref_1 (
    .clk        (clk),
    .enable     (ref_enable[1]),
    .write      (ref_write[1]),
    .addr       (ref_addr[15:8]),
    .write_data (ref_write_data[255:128]),
    .read_data  (ref_read_data[255:128])
  );

  cab_sram_256x64 u_bond_0 (
    .clk        (clk),
    .enable     (bond_enable[0]),
    .write      (bond_write[0]),
    .addr       (bond_addr[7:0]),
    .write_data (bond_write_data[63:0]),
    .read_data  (bond_read_data[63:0])
  );

  cab_sram_256x64 u_bond_1 (
    .clk        (clk),
    .enable     (bond_enable[1]),
    .write      (bond_write[1]),
    .addr       (bond_addr[15:8]),
    .write_data (bond_write_data[127:64]),
    .read_data  (bond_read_data[127:64])
  );

  cab_sram_256x64 u_desc (
    .clk        (clk),
    .enable     (desc_enable),
    .write      (desc_write),
    .addr       (desc_addr),
    .write_data (desc_write_data),
    .read_data  (desc_read_data)
  );

  // Ingress
  logic         pass_valid;
  logic [223:0] pass_data;
  logic [10:0]  pass_tag;
  logic         pass_accept;

  cab_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .dsp_valid        (dsp_valid),
    .dsp_kind         (dsp_kind),
    .dsp_index        (dsp_index),
    .dsp_data         (dsp_data),
    .dsp_credit       (dsp_credit),
    .slice_id         (slice_id),
    .in_cluster       (in_cluster),
    .loaded           (loaded),
    .cur_write_req    (load_write_req),
    .cur_write_addr   (load_write_addr),
    .cur_write_data   (load_write_data),
    .cur_write_grant  (load_write_grant),
    .desc_write_req   (topo_desc_req),
    .desc_write_addr  (topo_desc_addr),
    .table_write_data (topo_word),
    .desc_write_grant (topo_desc_grant),
    .bond_write_req   (topo_bond_req),
    .bond_write_addr  (topo_bond_addr),
    .bond_write_grant (topo_bond_grant),
    .load_mark        (load_mark),
    .load_entry       (load_entry),
    .occupy_set       (occupy_set),
    .occupy_clear     (occupy_clear),
    .topo_desc_write  (topo_desc_write),
    .topo_desc        (topo_desc),
    .topo_entries     (topo_entries),
    .topo_natoms      (topo_natoms),
    .topo_grant       (topo_grant),
    .slice_clear      (slice_clear),
    .pass_valid       (pass_valid),
    .pass_data        (pass_data),
    .pass_tag         (pass_tag),
    .pass_accept      (pass_accept)
  );

  // Scheduler
  logic        ready_valid;
  logic [7:0]  ready_desc;
  logic [40:0] ready_descriptor;
  logic        ready_has_ref;
  logic        ready_take;

  cab_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .desc_valid       (desc_valid),
    .in_flight        (in_flight),
    .has_ref          (has_ref),
    .loaded           (loaded),
    .load_event       (load_mark),
    .desc_read        (sched_desc_read),
    .desc_read_addr   (sched_desc_addr),
    .desc_read_data   (desc_read_data),
    .start            (start),
    .start_desc       (start_desc),
    .ready_valid      (ready_valid),
    .ready_desc       (ready_desc),
    .ready_descriptor (ready_descriptor),
    .ready_has_ref    (ready_has_ref),
    .ready_take       (ready_take)
  );

  // Gather
  logic [LANES-1:0]       stage_valid;
  logic [LANES-1:0]       stage_take;
  logic [LANES*384-1:0]   stage_cur;
  logic [LANES*384-1:0]   stage_ref;
  logic [LANES*192-1:0]   stage_bonds;
  logic [LANES*2-1:0]     stage_nbonds;
  logic [LANES*CTX_W-1:0] stage_ctx;

  cab_gather #(
    .LANES (LANES),
    .CTX_W (CTX_W)
  ) u_gather (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ready_valid      (ready_valid),
    .ready_desc       (ready_desc),
    .ready_descriptor (ready_descriptor),
    .ready_has_ref    (ready_has_ref),
    .ready_take       (ready_take),
    .cur_read         (gather_cur_read),
    .cur_read_addr    (gather_cur_addr),
    .cur_read_data    (cur_read_data),
    .ref_read_req     (gather_ref_req),
    .ref_read_addr    (gather_ref_addr),
    .ref_read_grant   (gather_ref_grant),
    .ref_read_data    (ref_read_data),
    .bond_read        (gather_bond_read),
    .bond_read_addr   (gather_bond_addr),
    .bond_read_data   (bond_read_data),
    .unload           (unload),
    .unload_entry     (unload_entry),
    .stage_valid      (stage_valid),
    .stage_take       (stage_take),
    .stage_cur        (stage_cur),
    .stage_ref        (stage_ref),
    .stage_bonds      (stage_bonds),
    .stage_nbonds     (stage_nbonds),
    .stage_ctx        (stage_ctx)
  );

  // Engines
  logic [LANES-1:0]       fin_valid;
  logic [LANES*384-1:0]   fin_pos;
  logic [LANES-1:0]       fin_capped;
  logic [LANES*CTX_W-1:0] fin_ctx;
  logic [LANES-1:0]       fin_credit;
  logic [LANES-1:0]       engine_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cab_engine #(
      .CTX_W     (CTX_W),
      .FIN_DEPTH (FIN_DEPTH)
    ) u_engine (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .cfg_cap      (cap),
      .cfg_tol      (tol),
      .stage_valid  (stage_valid[l]),
      .stage_take   (stage_take[l]),
      .stage_cur    (stage_cur[384*l +: 384]),
      .stage_ref    (stage_ref[384*l +: 384]),
      .stage_bonds  (stage_bonds[192*l +: 192]),
      .stage_nbonds (stage_nbonds[2*l +: 2]),
      .stage_ctx    (stage_ctx[CTX_W*l +: CTX_W]),
      .fin_valid    (fin_valid[l]),
      .fin_pos      (fin_pos[384*l +: 384]),
      .fin_capped   (fin_capped[l]),
      .fin_ctx      (fin_ctx[CTX_W*l +: CTX_W]),
      .fin_credit   (fin_credit[l]),
      .busy         (engine_busy[l])
    );
  end

  // Scatter
  logic         scatter_valid;
  logic [223:0] scatter_data;
  logic [10:0]  scatter_tag;
  logic [1:0]   scatter_kind;
  logic         scatter_accept;
  logic         depart_valid;
  logic [63:0]  depart_word;
  logic [35:0]  depart_bond_entries;
  logic [511:0] depart_records;
  logic         depart_done;

  cab_scatter #(
    .LANES     (LANES),
    .CTX_W     (CTX_W),
    .FIN_DEPTH (FIN_DEPTH)
  ) u_scatter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .slice_id            (slice_id),
    .rehome_en           (rehome_en),
    .x_lo                (x_lo),
    .x_mid               (x_mid),
    .x_hi                (x_hi),
    .y_lo                (y_lo),
    .y_mid               (y_mid),
    .y_hi                (y_hi),
    .fin_valid           (fin_valid),
    .fin_pos             (fin_pos),
    .fin_capped          (fin_capped),
    .fin_ctx             (fin_ctx),
    .fin_credit          (fin_credit),
    .ref_write           (scatter_ref_write),
    .ref_write_addr      (scatter_ref_addr),
    .ref_write_data      (scatter_ref_data),
    .res_valid           (scatter_valid),
    .res_data            (scatter_data),
    .res_tag             (scatter_tag),
    .res_kind            (scatter_kind),
    .res_accept          (scatter_accept),
    .req_valid           (req_valid),
    .req_dest            (req_dest),
    .req_count           (req_count),
    .ans_valid           (ans_valid),
    .ans_grant           (ans_grant),
    .ans_entries         (ans_entries),
    .ans_desc            (ans_desc),
    .depart_valid        (depart_valid),
    .depart_word         (depart_word),
    .depart_bond_entries (depart_bond_entries),
    .depart_records      (depart_records),
    .depart_done         (depart_done),
    .retire              (retire),
    .retire_desc         (retire_desc),
    .free                (free),
    .free_desc           (free_desc),
    .free_entries        (free_entries),
    .free_natoms         (free_natoms),
    .free_grant          (free_grant),
    .count_clusters      (count_clusters),
    .count_capped        (count_capped),
    .count_moves         (count_moves)
  );

  // Rehoming
  logic         arrival_valid;
  logic [223:0] arrival_data;
  logic [10:0]  arrival_tag;
  logic         arrival_accept;

  cab_slice_rehome u_rehome (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .slice_id            (slice_id),
    .in_cluster          (in_cluster),
    .occupied            (occupied),
    .desc_valid          (desc_valid),
    .reserved            (reserved),
    .in_flight           (in_flight),
    .ask_valid           (ask_valid),
    .ask_count           (ask_count),
    .give_valid          (give_valid),
    .give_grant          (give_grant),
    .give_entries        (give_entries),
    .give_desc           (give_desc),
    .take                (take),
    .take_desc           (take_desc),
    .take_entries        (take_entries),
    .take_natoms         (take_natoms),
    .arrive_valid        (arrive_flit_valid),
    .arrive_last         (arrive_flit_last),
    .arrive_data         (arrive_flit_data),
    .arrive_credit       (arrive_flit_credit),
    .arrive              (arrive),
    .arrive_desc         (arrive_desc),
    .arrive_entries      (arrive_entries),
    .arrive_natoms       (arrive_natoms),
    .arrive_release      (arrive_release),
    .arrive_grant        (arrive_grant),
    .arrival_valid       (arrival_valid),
    .arrival_data        (arrival_data),
    .arrival_tag         (arrival_tag),
    .arrival_accept      (arrival_accept),
    .depart_valid        (depart_valid),
    .depart_word         (depart_word),
    .depart_bond_entries (depart_bond_entries),
    .depart_records      (depart_records),
    .depart_done         (depart_done),
    .flit_valid          (depart_flit_valid),
    .flit_last           (depart_flit_last),
    .flit_data           (depart_flit_data),
    .flit_credit         (depart_flit_credit),
    .desc_write_req      (arrival_desc_req),
    .desc_write_addr     (arrival_desc_addr),
    .desc_write_data     (arrival_desc_data),
    .desc_write_grant    (arrival_desc_grant),
    .bond_req            (rehome_bond_req),
    .bond_write          (rehome_bond_write),
    .bond_addr           (rehome_bond_addr),
    .bond_write_data     (rehome_bond_data),
    .bond_grant          (rehome_bond_grant),
    .bond_read_data      (bond_read_data),
    .ref_write_req       (arrival_ref_req),
    .ref_write_addr      (arrival_ref_addr),
    .ref_write_data      (arrival_ref_data),
    .ref_write_grant     (arrival_ref_grant)
  );

  // Results
  cab_result_mux u_results (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .res_credit     (res_credit),
    .scatter_valid  (scatter_valid),
    .scatter_data   (scatter_data),
    .scatter_tag    (scatter_tag),
    .scatter_kind   (scatter_kind),
    .scatter_accept (scatter_accept),
    .arrival_valid  (arrival_valid),
    .arrival_data   (arrival_data),
    .arrival_tag    (arrival_tag),
    .arrival_accept (arrival_accept),
    .pass_valid     (pass_valid),
    .pass_data      (pass_data),
    .pass_tag       (pass_tag),
    .pass_accept    (pass_accept),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_kind       (res_kind)
  );

endmodule
