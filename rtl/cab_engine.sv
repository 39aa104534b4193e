// One constraint lane with its working set, issue control and convergence check.
// Four clusters interleave on the lane, one per slot group, and each comes back
// every 12 cycles: read in window cycle b, corrections added at cycle b+9. A
// finished group hands its positions to scatter in its cycle 11 and takes the
// staged cluster in the same cycle, so the lane loses no cycle at a turnover.
module cab_engine #(
  parameter int CTX_W     = 192,
  parameter int FIN_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       cfg_cap,
  input  logic [15:0]      cfg_tol,

  input  logic             stage_valid,
  output logic             stage_take,
  input  logic [383:0]     stage_cur,
  input  logic [383:0]     stage_ref,
  input  logic [191:0]     stage_bonds,
  input  logic [1:0]       stage_nbonds,
  input  logic [CTX_W-1:0] stage_ctx,

  output logic             fin_valid,
  output logic [383:0]     fin_pos,
  output logic             fin_capped,
  output logic [CTX_W-1:0] fin_ctx,
  input  logic             fin_credit,
  output logic             busy
);

  // Lane clock gate
  // A group holds its cluster until the cycle of its last accumulate, so busy
  // also covers every bond still in the lane. The gate stays open in reset
  // because every flop behind it resets synchronously.
  logic [3:0] group_valid;
  logic       lane_clk;

  assign busy = (|group_valid) || stage_valid;

  cab_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Issue
  logic             decide_ahead;
  logic             turn_now;
  logic             turn_open;
  logic [1:0]       turn_group;
  logic [1:0]       decide_group;
  logic [CTX_W-1:0] turn_ctx;
  logic [3:0]       finish;
  logic [3:0]       drop;
  logic [3:0]       capped;
  logic [1:0]       read_group;
  logic [1:0]       read_pa;
  logic [1:0]       read_pb;
  logic             in_valid;
  logic [7:0]       in_tag;
  logic [35:0]      in_d2;
  logic [11:0]      in_wa;
  logic [11:0]      in_wb;
  logic [15:0]      in_tol;

  cab_issue #(
    .CTX_W (CTX_W)
  ) u_issue (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .cfg_tol      (cfg_tol),
    .stage_valid  (stage_valid),
    .stage_take   (stage_take),
    .stage_bonds  (stage_bonds),
    .stage_nbonds (stage_nbonds),
    .stage_ctx    (stage_ctx),
    .finish       (finish),
    .group_valid  (group_valid),
    .decide_ahead (decide_ahead),
    .turn_now     (turn_now),
    .turn_open    (turn_open),
    .turn_group   (turn_group),
    .decide_group (decide_group),
    .turn_ctx     (turn_ctx),
    .read_group   (read_group),
    .read_pa      (read_pa),
    .read_pb      (read_pb),
    .lane_valid   (in_valid),
    .lane_tag     (in_tag),
    .lane_d2      (in_d2),
    .lane_wa      (in_wa),
    .lane_wb      (in_wb),
    .lane_tol     (in_tol)
  );

  // Working set
  logic [95:0]  in_pa;
  logic [95:0]  in_pb;
  logic [95:0]  in_qa;
  logic [95:0]  in_qb;
  logic         pass_valid;
  logic [7:0]   pass_tag;
  logic         pass;
  logic [65:0]  out_da;
  logic [65:0]  out_db;

  cab_working_set u_working_set (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .load         (turn_open),
    .load_group   (turn_group),
    .load_cur     (stage_cur),
    .load_ref     (stage_ref),
    .read_group   (read_group),
    .read_pa      (read_pa),
    .read_pb      (read_pb),
    .read_cur_a   (in_pa),
    .read_cur_b   (in_pb),
    .read_ref_a   (in_qa),
    .read_ref_b   (in_qb),
    .early_valid  (pass_valid),
    .early_group  (pass_tag[7:6]),
    .early_pa     (pass_tag[3:2]),
    .early_pb     (pass_tag[1:0]),
    .drop         (drop),
    .acc_da       (out_da),
    .acc_db       (out_db),
    .result_group (turn_group),
    .result_pos   (fin_pos)
  );

  // Lane
  // The accumulate takes its slots from the tolerance output, so the lane's own
  // copy of the tag at its correction output is left open.
  logic       out_valid;
  logic [7:0] out_tag;

  cab_lane #(
    .TAG_W (8)
  ) u_lane (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_pa      (in_pa),
    .in_pb      (in_pb),
    .in_qa      (in_qa),
    .in_qb      (in_qb),
    .in_d2      (in_d2),
    .in_wa      (in_wa),
    .in_wb      (in_wb),
    .in_tol     (in_tol),
    .pass_valid (pass_valid),
    .pass_tag   (pass_tag),
    .pass       (pass),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .out_da     (out_da),
    .out_db     (out_db)
  );

  // Convergence and result credits
  cab_convergence #(
    .FIN_DEPTH (FIN_DEPTH)
  ) u_convergence (
    .clk          (lane_clk),
    .free_clk     (clk),
    .rst_n        (rst_n),
    .cfg_cap      (cfg_cap),
    .pass_valid   (pass_valid),
    .pass_group   (pass_tag[7:6]),
    .pass_bond    (pass_tag[5:4]),
    .pass         (pass),
    .decide_ahead (decide_ahead),
    .turn_now     (turn_now),
    .turn_group   (turn_group),
    .decide_group (decide_group),
    .group_valid  (group_valid),
    .take         (stage_take),
    .fin_credit   (fin_credit),
    .finish       (finish),
    .drop         (drop),
    .capped       (capped)
  );

  // Result to scatter
  assign fin_valid  = turn_now && finish[turn_group];
  assign fin_capped = capped[turn_group];
  assign fin_ctx    = turn_ctx;

endmodule
