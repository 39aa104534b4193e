// Unit testbench of revision B: the working set's start positions and the
// velocity correction field that scatter puts on each result
`timescale 1ps/1ps

module tb_revb;

  localparam int DISP_W    = 31;
  localparam int FRAC      = 16;
  localparam int CTX_W     = 177;
  localparam int FIN_DEPTH = 2;
  localparam int PERIOD    = 952;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int seed;
  int corrupt;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    end
  endtask

  // Field of one component: displacement times the inverse time step, with
  // FRAC fraction bits dropped and clamped to 32 bits
  function automatic logic [31:0] field_of(input longint disp, input logic [31:0] inv_dt);
    longint product;
    product = (disp * longint'({32'd0, inv_dt})) >>> FRAC;
    if (product > 64'sd2147483647) begin
      return 32'h7FFF_FFFF;
    end
    if (product < -64'sd2147483648) begin
      return 32'h8000_0000;
    end
    return product[31:0];
  endfunction

  function automatic longint disp_value(input logic [DISP_W-1:0] bits);
    return longint'($signed(bits));
  endfunction

  // ---------------------------------------------------------------------------
  // Working set

  logic         ws_load = 1'b0;
  logic [1:0]   ws_load_group = '0;
  logic [383:0] ws_load_cur = '0;
  logic [383:0] ws_load_ref = '0;
  logic         ws_early_valid = 1'b0;
  logic [1:0]   ws_early_group = '0;
  logic [1:0]   ws_early_pa = '0;
  logic [1:0]   ws_early_pb = '0;
  logic [3:0]   ws_drop = '0;
  logic [65:0]  ws_acc_da = '0;
  logic [65:0]  ws_acc_db = '0;
  logic [1:0]   ws_result_group = '0;
  logic [383:0] ws_result_pos;
  logic [12*DISP_W-1:0] ws_result_start;
  logic [95:0]  ws_read [4];

  cab_working_set #(
    .DISP_W (DISP_W)
  ) u_working_set (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .load         (ws_load),
    .load_group   (ws_load_group),
    .load_cur     (ws_load_cur),
    .load_ref     (ws_load_ref),
    .read_group   (2'd0),
    .read_pa      (2'd0),
    .read_pb      (2'd1),
    .read_cur_a   (ws_read[0]),
    .read_cur_b   (ws_read[1]),
    .read_ref_a   (ws_read[2]),
    .read_ref_b   (ws_read[3]),
    .early_valid  (ws_early_valid),
    .early_group  (ws_early_group),
    .early_pa     (ws_early_pa),
    .early_pb     (ws_early_pb),
    .drop         (ws_drop),
    .acc_da       (ws_acc_da),
    .acc_db       (ws_acc_db),
    .result_group (ws_result_group),
    .result_pos   (ws_result_pos),
    .result_start (ws_result_start)
  );

  // Model: position and displacement of every slot
  logic [31:0] model_pos  [16][3];
  longint      model_disp [16][3];
  longint      largest_disp = 0;

  // A correction's slots enter five cycles ahead of its values, as from the lane.
  typedef struct packed {
    logic        valid;
    logic [1:0]  group;
    logic [1:0]  pa;
    logic [1:0]  pb;
    logic [65:0] da;
    logic [65:0] db;
  } correction_t;

  correction_t ahead [6];

  function automatic logic [65:0] random_correction(input int mode);
    logic [65:0] value;
    for (int c = 0; c < 3; c++) begin
      case (mode)
        0: value[22*c +: 22] = $signed(22'($urandom)) >>> 1;
        1: value[22*c +: 22] = 22'sd1048576;
        2: value[22*c +: 22] = -22'sd1048576;
        default: value[22*c +: 22] = 22'($signed(12'($urandom)));
      endcase
    end
    return value;
  endfunction

  task automatic check_group(input logic [1:0] group, input correction_t now, input logic applied);
    for (int i = 0; i < 4; i++) begin
      int slot;
      slot = {group, i[1:0]};
      for (int c = 0; c < 3; c++) begin
        longint expect_disp;
        longint got_disp;
        logic [31:0] expect_pos;
        expect_disp = model_disp[slot][c];
        expect_pos = model_pos[slot][c];
        if (applied && now.group == group && now.pa == i[1:0]) begin
          expect_disp += longint'($signed(now.da[22*c +: 22]));
          expect_pos += 32'($signed(now.da[22*c +: 22]));
        end else if (applied && now.group == group && now.pb == i[1:0]) begin
          expect_disp += longint'($signed(now.db[22*c +: 22]));
          expect_pos += 32'($signed(now.db[22*c +: 22]));
        end
        if (corrupt == 1 && slot == 5 && c == 2) begin
          expect_disp += 1;
        end
        if ($isunknown(ws_result_start[3*DISP_W*i + DISP_W*c +: DISP_W])) begin
          fail($sformatf("slot %0d component %0d: unknown start position", slot, c));
        end
        got_disp = disp_value(DISP_W'(ws_result_pos[96*i + 32*c +: DISP_W]
                                      - ws_result_start[3*DISP_W*i + DISP_W*c +: DISP_W]));
        if (got_disp != expect_disp) begin
          fail($sformatf("slot %0d component %0d: displacement %0d, expected %0d", slot, c,
                         got_disp, expect_disp));
        end
        if (ws_result_pos[96*i + 32*c +: 32] != expect_pos) begin
          fail($sformatf("slot %0d component %0d: position %08h, expected %08h", slot, c,
                         ws_result_pos[96*i + 32*c +: 32], expect_pos));
        end
      end
    end
  endtask

  // One cycle of working-set traffic. mode 0 is random, 1 and 2 drive the
  // largest positive and negative corrections into slot pa of group 1. Inputs
  // change at the falling edge.
  task automatic working_set_cycle(input int mode, input int drop_percent);
    correction_t next;
    correction_t now;
    logic        applied;
    @(negedge clk);
    next.valid = (mode != 0) || ($urandom_range(0, 99) < 80);
    next.group = (mode != 0) ? 2'd1 : 2'($urandom);
    next.pa    = (mode != 0) ? 2'd2 : 2'($urandom);
    next.pb    = (mode != 0) ? 2'd3 : 2'($urandom);
    next.da    = random_correction(mode);
    next.db    = random_correction(mode == 0 ? 0 : 3);
    for (int k = 5; k > 0; k--) begin
      ahead[k] = ahead[k-1];
    end
    ahead[0] = next;
    now = ahead[5];

    ws_early_valid  = next.valid;
    ws_early_group  = next.group;
    ws_early_pa     = next.pa;
    ws_early_pb     = next.pb;
    ws_acc_da       = now.da;
    ws_acc_db       = now.db;
    ws_drop         = ($urandom_range(0, 99) < drop_percent) ? 4'($urandom) : 4'd0;
    ws_result_group = 2'($urandom);
    ws_load         = (mode == 0) && ($urandom_range(0, 99) < 5);
    ws_load_group   = 2'($urandom);
    for (int w = 0; w < 12; w++) begin
      ws_load_cur[32*w +: 32] = $urandom;
      ws_load_ref[32*w +: 32] = $urandom;
    end
    #1;

    // The values of a correction meet its slots in this cycle.
    applied = now.valid && !ws_drop[now.group];
    check_group(ws_result_group, now, applied);
    @(posedge clk);

    for (int s = 0; s < 16; s++) begin
      if (ws_load && s[3:2] == ws_load_group) begin
        for (int c = 0; c < 3; c++) begin
          model_pos[s][c]  = ws_load_cur[96*s[1:0] + 32*c +: 32];
          model_disp[s][c] = 0;
        end
      end else if (applied && s == {now.group, now.pa}) begin
        for (int c = 0; c < 3; c++) begin
          model_pos[s][c]  += 32'($signed(now.da[22*c +: 22]));
          model_disp[s][c] += longint'($signed(now.da[22*c +: 22]));
        end
      end else if (applied && s == {now.group, now.pb}) begin
        for (int c = 0; c < 3; c++) begin
          model_pos[s][c]  += 32'($signed(now.db[22*c +: 22]));
          model_disp[s][c] += longint'($signed(now.db[22*c +: 22]));
        end
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int c = 0; c < 3; c++) begin
        if (model_disp[s][c] > largest_disp) largest_disp = model_disp[s][c];
        if (-model_disp[s][c] > largest_disp) largest_disp = -model_disp[s][c];
      end
    end
  endtask

  // With wrap set, slot 6 (group 1, atom 2) is loaded next to the wrap of
  // the 32-bit position, on the side that the extreme run then crosses.
  task automatic load_all_groups(input int wrap = 0);
    // Corrections still on their way are dropped first.
    @(negedge clk);
    ws_early_valid = 1'b0;
    ws_drop        = 4'hF;
    repeat (6) @(negedge clk);
    for (int g = 0; g < 4; g++) begin
      @(negedge clk);
      ws_load       = 1'b1;
      ws_load_group = 2'(g);
      for (int w = 0; w < 12; w++) begin
        ws_load_cur[32*w +: 32] = $urandom;
      end
      if (g == 1 && wrap != 0) begin
        for (int c = 0; c < 3; c++) begin
          ws_load_cur[192 + 32*c +: 32] = (wrap > 0) ? 32'h7FF0_0000 + 32'($urandom_range(0, 255))
                                                      : 32'h800F_FFFF - 32'($urandom_range(0, 255));
        end
      end
      @(posedge clk);
      for (int i = 0; i < 4; i++) begin
        for (int c = 0; c < 3; c++) begin
          model_pos[4*g+i][c]  = ws_load_cur[96*i + 32*c +: 32];
          model_disp[4*g+i][c] = 0;
        end
      end
    end
    @(negedge clk);
    ws_load = 1'b0;
    ws_drop = 4'h0;
    for (int k = 0; k < 6; k++) begin
      ahead[k] = '0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scatter

  logic                   sc_rehome_en = 1'b0;
  logic [31:0]            sc_inv_dt = 32'h0001_0000;
  logic                   sc_fin_valid = 1'b0;
  logic [383:0]           sc_fin_pos = '0;
  logic [12*DISP_W-1:0]   sc_fin_start = '0;
  logic [CTX_W-1:0]       sc_fin_ctx = '0;
  logic                   sc_fin_credit;
  logic [1:0]             sc_ref_write;
  logic [7:0]             sc_ref_write_addr;
  logic [127:0]           sc_ref_write_data;
  logic                   sc_res_valid;
  logic [223:0]           sc_res_data;
  logic [10:0]            sc_res_tag;
  logic [1:0]             sc_res_kind;
  logic                   sc_res_accept = 1'b0;
  logic                   sc_req_valid;
  logic [2:0]             sc_req_dest;
  logic [2:0]             sc_req_count;
  logic                   sc_ans_valid = 1'b0;
  logic                   sc_ans_grant = 1'b0;
  logic                   sc_depart_valid;
  logic [63:0]            sc_depart_word;
  logic [35:0]            sc_depart_bond_entries;
  logic [511:0]           sc_depart_records;
  logic                   sc_depart_done = 1'b0;
  logic                   sc_retire;
  logic [7:0]             sc_retire_desc;
  logic                   sc_free;
  logic [7:0]             sc_free_desc;
  logic [35:0]            sc_free_entries;
  logic [2:0]             sc_free_natoms;
  logic                   sc_free_grant = 1'b0;
  logic [15:0]            sc_count_clusters;
  logic [15:0]            sc_count_capped;
  logic [15:0]            sc_count_moves;

  cab_scatter #(
    .LANES       (1),
    .CTX_W       (CTX_W),
    .FIN_DEPTH   (FIN_DEPTH),
    .DISP_W      (DISP_W),
    .INV_DT_FRAC (FRAC)
  ) u_scatter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .slice_id            (2'd0),
    .rehome_en           (sc_rehome_en),
    .x_lo                (32'h8000_0000),
    .x_mid               (32'd0),
    .x_hi                (32'h7FFF_FFFF),
    .y_lo                (32'h8000_0000),
    .y_mid               (32'd0),
    .y_hi                (32'h7FFF_FFFF),
    .inv_dt              (sc_inv_dt),
    .fin_valid           (sc_fin_valid),
    .fin_pos             (sc_fin_pos),
    .fin_start           (sc_fin_start),
    .fin_capped          (1'b0),
    .fin_ctx             (sc_fin_ctx),
    .fin_credit          (sc_fin_credit),
    .ref_write           (sc_ref_write),
    .ref_write_addr      (sc_ref_write_addr),
    .ref_write_data      (sc_ref_write_data),
    .res_valid           (sc_res_valid),
    .res_data            (sc_res_data),
    .res_tag             (sc_res_tag),
    .res_kind            (sc_res_kind),
    .res_accept          (sc_res_accept),
    .req_valid           (sc_req_valid),
    .req_dest            (sc_req_dest),
    .req_count           (sc_req_count),
    .ans_valid           (sc_ans_valid),
    .ans_grant           (sc_ans_grant),
    .ans_entries         (36'h0_0802_0100),
    .ans_desc            (8'd9),
    .depart_valid        (sc_depart_valid),
    .depart_word         (sc_depart_word),
    .depart_bond_entries (sc_depart_bond_entries),
    .depart_records      (sc_depart_records),
    .depart_done         (sc_depart_done),
    .retire              (sc_retire),
    .retire_desc         (sc_retire_desc),
    .free                (sc_free),
    .free_desc           (sc_free_desc),
    .free_entries        (sc_free_entries),
    .free_natoms         (sc_free_natoms),
    .free_grant          (sc_free_grant),
    .count_clusters      (sc_count_clusters),
    .count_capped        (sc_count_capped),
    .count_moves         (sc_count_moves)
  );

  // Expected results in order: {kind, field, record}
  logic [225:0] expected [$];
  int           clusters_sent = 0;
  int           results_seen = 0;
  int           fields_nonzero = 0;
  int           fields_clamped = 0;
  int           moved_seen = 0;
  int           credits = FIN_DEPTH;
  int           accept_percent = 70;

  always @(posedge clk) begin
    if (rst_n) begin
      credits <= credits + int'(sc_fin_credit) - int'(sc_fin_valid);
    end
  end

  // Replays and the service time of back-to-back clusters
  int replays = 0;
  int measure = 0;
  int last_pop = -1;
  int longest_service = 0;
  int services = 0;

  // A dropped component flushes the multiplier, so nothing comes out in the
  // two cycles before the component that was fed again. Every service end
  // flushes it too, so it is empty whenever scatter is idle. A cluster feeds
  // only its own atoms, and nothing once its last result has left.
  localparam logic [2:0] SCATTER_IDLE = 3'd0;

  int flushed = 0;

  always @(posedge clk) begin
    if (rst_n && u_scatter.scale_valid && flushed != 0) begin
      fail("multiplier output in the cycles after a flush");
    end
    if (rst_n && u_scatter.state == SCATTER_IDLE &&
        (u_scatter.u_field_scale.disp_valid || u_scatter.u_field_scale.part_valid)) begin
      fail("component in the multiplier while scatter is idle");
    end
    if (rst_n && u_scatter.state != SCATTER_IDLE && u_scatter.results_sent && u_scatter.feed_valid) begin
      fail($sformatf("component fed after the last result of a cluster of %0d atoms", u_scatter.natoms));
    end
    if (rst_n && u_scatter.state != SCATTER_IDLE && u_scatter.scale_valid && (u_scatter.scale_tag >> 2) >= u_scatter.natoms) begin
      fail($sformatf("component of atom %0d in the service of a cluster of %0d atoms", u_scatter.scale_tag >> 2, u_scatter.natoms));
    end
    flushed = (rst_n && u_scatter.field_drop) ? 2 : (flushed > 0) ? flushed - 1 : 0;
    if (rst_n && u_scatter.field_drop) begin
      replays++;
    end
    if (rst_n && sc_fin_credit) begin
      if (measure != 0 && last_pop >= 0) begin
        services++;
        if (cycle - last_pop > longest_service) begin
          longest_service = cycle - last_pop;
        end
      end
      last_pop = (measure != 0) ? cycle : -1;
    end
  end

  // Result check
  // The results of a descriptor that breaks the rules are not specified. Its
  // records carry mass class FE, which no other cluster uses, and are skipped.
  int broken_sent = 0;
  int broken_results = 0;

  always @(posedge clk) begin
    if (rst_n && sc_res_valid && sc_res_accept) begin
      logic [225:0] want;
      results_seen++;
      if (sc_res_data[127:120] == 8'hFE) begin
        broken_results++;
      end else if (expected.size() == 0) begin
        fail("result with none expected");
      end else begin
        want = expected.pop_front();
        if ($isunknown(sc_res_data)) begin
          fail($sformatf("unknown bits in result %h", sc_res_data));
        end
        if (sc_res_data[127:0] != want[127:0]) begin
          fail($sformatf("record %032h, expected %032h", sc_res_data[127:0], want[127:0]));
        end
        if (sc_res_data[223:128] != want[223:128]) begin
          fail($sformatf("field %024h, expected %024h (record %032h)", sc_res_data[223:128], want[223:128], want[127:0]));
        end
        if (!sc_rehome_en && sc_res_kind != 2'd0) begin
          fail($sformatf("kind %0d with rehoming off", sc_res_kind));
        end
        if (sc_res_kind == 2'd1) begin
          moved_seen++;
        end
      end
    end
  end

  // Back-pressure and the rehoming answers
  always @(posedge clk) begin
    sc_res_accept  <= ($urandom_range(0, 99) < accept_percent);
    sc_ans_valid   <= sc_req_valid && !sc_ans_valid && ($urandom_range(0, 3) == 0);
    sc_ans_grant   <= $urandom_range(0, 1);
    sc_depart_done <= sc_depart_valid && !sc_depart_done && ($urandom_range(0, 2) == 0);
    sc_free_grant  <= sc_free && !sc_free_grant;
  end

  // One cluster into the scatter buffer, with the results it must give. A
  // broken cluster has natoms 0 or 5 to 7, and gives results that are not
  // checked.
  task automatic send_cluster(input int big, input int atoms = 0, input int gap = 12, input bit broken = 1'b0);
    logic [2:0]   natoms;
    logic [127:0] record;
    longint       value;
    longint       disp [12];
    logic [95:0]  field;
    @(negedge clk);
    while (credits == 0) @(negedge clk);
    natoms = (atoms != 0) ? 3'(atoms) : 3'($urandom_range(2, 4));
    if (broken) begin
      natoms = ($urandom_range(0, 3) == 0) ? 3'd0 : 3'($urandom_range(5, 7));
    end
    for (int w = 0; w < 12; w++) begin
      sc_fin_pos[32*w +: 32] = $urandom;
    end
    // Atom 0 in the node's NE quadrant with rehoming on, so the cluster asks to move.
    sc_fin_pos[31:0]  = $urandom_range(1, 32'h7FFF_FFFF);
    sc_fin_pos[63:32] = $urandom_range(1, 32'h7FFF_FFFF);
    // Each displacement is set through the start position, from the end
    // position already chosen.
    for (int k = 0; k < 12; k++) begin
      case (big)
        0: value = longint'($signed(21'($urandom)));
        1: value = $urandom_range(0, 1) ? 64'sd1073741823 - longint'($urandom_range(0, 255))
                                        : -64'sd1073741824 + longint'($urandom_range(0, 255));
        default: value = $urandom_range(0, 1) ? 64'sd802160640 : -64'sd802160640;
      endcase
      disp[k] = value;
      sc_fin_start[DISP_W*k +: DISP_W] = sc_fin_pos[96*(k/3) + 32*(k%3) +: DISP_W] - DISP_W'(value);
    end
    sc_fin_ctx[35:0]  = {9'd7, 9'd5, 9'd3, 9'd1};
    sc_fin_ctx[38:36] = natoms;
    sc_fin_ctx[40:39] = 2'($urandom_range(1, 3));
    sc_fin_ctx[48:41] = 8'($urandom);
    for (int w = 0; w < 4; w++) begin
      sc_fin_ctx[49 + 32*w +: 32] = {broken ? 8'hFE : 8'($urandom_range(0, 8'hFD)), 24'($urandom)};
    end
    sc_fin_valid = 1'b1;
    @(negedge clk);
    sc_fin_valid = 1'b0;
    if (broken) begin
      broken_sent++;
      repeat ($urandom_range(0, gap)) @(negedge clk);
      return;
    end
    for (int a = 0; a < natoms; a++) begin
      record = {sc_fin_ctx[49 + 32*a +: 32], sc_fin_pos[96*a +: 96]};
      for (int c = 0; c < 3; c++) begin
        value = disp[3*a + c];
        field[32*c +: 32] = field_of(value, sc_inv_dt);
        if (field[32*c +: 32] == 32'h7FFF_FFFF || field[32*c +: 32] == 32'h8000_0000) begin
          fields_clamped++;
        end
      end
      if (corrupt == 2 && clusters_sent == 3 && a == 1) begin
        field[40] = !field[40];
      end
      if (field != '0) begin
        fields_nonzero++;
      end
      expected.push_back({2'd0, field, record});
    end
    clusters_sent++;
    repeat ($urandom_range(0, gap)) @(negedge clk);
  endtask

  task automatic drain();
    int wait_cycles = 0;
    while ((expected.size() != 0 || credits != FIN_DEPTH) && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (expected.size() != 0 || credits != FIN_DEPTH) begin
      fail($sformatf("scatter did not drain: %0d results missing", expected.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    void'($urandom(seed));

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Sums under random corrections, drops and reloads
    load_all_groups();
    repeat (4000) working_set_cycle(0, 20);

    // The largest displacement of a step: 255 iterations of three bonds at
    // 2^20 each, on one slot, both ways, across the wrap of the position
    load_all_groups(1);
    repeat (765) working_set_cycle(1, 0);
    repeat (5) working_set_cycle(3, 0);
    if (largest_disp < 64'sd802160640) begin
      fail($sformatf("largest displacement %0d, expected 802160640", largest_disp));
    end
    load_all_groups(-1);
    repeat (765) working_set_cycle(2, 0);
    repeat (5) working_set_cycle(3, 0);
    $display("working set: largest displacement %0d LSB (bound 255 x 3 x 2^20 = 802160640)", largest_disp);

    // Fields at unit, typical, zero and largest inverse time steps, with
    // back-pressure, then with rehoming on so that clusters leave as moved,
    // then the largest displacement of a step at an inverse time step of 2
    for (int run = 0; run < 7; run++) begin
      case (run)
        0: sc_inv_dt = 32'h0001_0000;
        1: sc_inv_dt = 32'h01F4_8000;
        2: sc_inv_dt = 32'd0;
        3: sc_inv_dt = 32'hFFFF_FFFF;
        4: sc_inv_dt = $urandom;
        5: sc_inv_dt = 32'h0000_0003;
        default: sc_inv_dt = 32'h0002_0000;
      endcase
      accept_percent = (run == 1) ? 100 : 60;
      sc_rehome_en = (run == 4);
      repeat (60) send_cluster((run == 3 || run == 5) ? 1 : (run == 6) ? 2 : 0);
      drain();
    end
    $display("scatter: %0d clusters, %0d results, %0d non-zero fields, %0d clamped components, %0d moved, %0d replays",
             clusters_sent, results_seen, fields_nonzero, fields_clamped, moved_seen, replays);
    if (moved_seen == 0) begin
      fail("no cluster left as moved");
    end
    if (replays == 0) begin
      fail("no field was refused and formed again");
    end

    // Four-atom clusters back to back with no back-pressure: scatter must
    // take one every 16 cycles, inside the 18 cycles of a lane at the workload.
    sc_inv_dt = 32'h01F4_8000;
    accept_percent = 100;
    sc_rehome_en = 1'b0;
    repeat (4) send_cluster(0, 4, 0);
    measure = 1;
    repeat (40) send_cluster(0, 4, 0);
    drain();
    measure = 0;
    $display("scatter: %0d back-to-back four-atom clusters, longest service %0d cycles", services, longest_service);
    if (services < 30 || longest_service > 16) begin
      fail($sformatf("service of %0d cycles over %0d clusters, expected at most 16", longest_service, services));
    end

    // Descriptors with natoms 0 and 5 to 7 among valid clusters, often back
    // to back, with back-pressure and then with rehoming on. Every valid
    // cluster's results must still come.
    accept_percent = 60;
    for (int run = 0; run < 2; run++) begin
      sc_rehome_en = (run == 1);
      repeat (80) send_cluster(0, 0, $urandom_range(0, 1) ? 0 : 8, $urandom_range(0, 2) == 0);
      drain();
    end
    sc_rehome_en = 1'b0;
    $display("scatter: %0d clusters with natoms 0 or 5 to 7, %0d results of theirs not checked", broken_sent, broken_results);
    if (broken_sent < 30) begin
      fail("too few broken clusters");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
