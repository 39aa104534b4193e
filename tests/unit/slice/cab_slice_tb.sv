// Unit testbench of cab_slice
`timescale 1ps/1ps

module cab_slice_tb;

  localparam int PERIOD    = 952;
  localparam int RES_DEPTH = 8;
  localparam int RHO_DEPTH = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // Ports
  logic         dsp_in_valid = 1'b0;
  logic [1:0]   dsp_in_kind = '0;
  logic [8:0]   dsp_in_index = '0;
  logic [511:0] dsp_in_data = '0;
  logic         dsp_in_credit;
  logic         res_out_valid;
  logic [223:0] res_out_data;
  logic [10:0]  res_out_tag;
  logic [1:0]   res_out_kind;
  logic         res_out_credit = 1'b0;
  logic         rho_in_valid = 1'b0;
  logic         rho_in_last = 1'b0;
  logic [255:0] rho_in_data = '0;
  logic         rho_in_credit;
  logic         rho_out_valid;
  logic         rho_out_last;
  logic [255:0] rho_out_data;
  logic         rho_out_credit = 1'b0;
  logic         rsv_req_valid;
  logic [2:0]   rsv_req_dest;
  logic [2:0]   rsv_req_count;
  logic         rsv_ans_valid = 1'b0;
  logic         rsv_ans_grant = 1'b0;
  logic [35:0]  rsv_ans_entries = '0;
  logic [7:0]   rsv_ans_desc = '0;
  logic         rsv_ask_valid = 1'b0;
  logic [2:0]   rsv_ask_count = '0;
  logic         rsv_give_valid;
  logic         rsv_give_grant;
  logic [35:0]  rsv_give_entries;
  logic [7:0]   rsv_give_desc;
  logic [1:0]   cfg_slice_id = 2'd0;
  logic [7:0]   cfg_cap = 8'd4;
  logic [15:0]  cfg_tol = 16'd0;
  logic         cfg_rehome_en = 1'b0;
  logic [31:0]  cfg_x_lo = 32'h8000_0000;
  logic [31:0]  cfg_x_mid = 32'd0;
  logic [31:0]  cfg_x_hi = 32'h7FFF_FFFF;
  logic [31:0]  cfg_y_lo = 32'h8000_0000;
  logic [31:0]  cfg_y_mid = 32'd0;
  logic [31:0]  cfg_y_hi = 32'h7FFF_FFFF;
  logic [31:0]  cfg_inv_dt = 32'd0;
  logic [15:0]  sts_clusters;
  logic [15:0]  sts_capped;
  logic [15:0]  sts_moves;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cab_slice #(.LANES(2)) dut (.*);

  // Test state
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned checked = 0;
  string       test;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Bond arithmetic
  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  typedef int vec_t [3];

  task automatic correct_bond(input vec_t pa, input vec_t pb, input vec_t qa, input vec_t qb,
                              input longint d2, input longint wa, input longint wb, input longint tol,
                              output bit passed, output longint da [3], output longint db [3]);
    longint s [3];
    longint r [3];
    longint s2;
    longint dot;
    longint e;
    longint ka;
    longint kb;
    longint m;
    longint y0;
    longint q0;
    longint y1;
    longint ec;
    longint pra;
    longint prb;
    longint magnitude;
    int     lead;
    for (int c = 0; c < 3; c++) begin
      s[c] = sat(longint'(pa[c]) - longint'(pb[c]), 20);
      r[c] = sat(longint'(qa[c]) - longint'(qb[c]), 20);
    end
    s2  = s[0] * s[0] + s[1] * s[1] + s[2] * s[2];
    dot = s[0] * r[0] + s[1] * r[1] + s[2] * r[2];
    e   = d2 - s2;
    magnitude = (e < 0) ? -e : e;
    passed = (magnitude <= ((d2 * tol) >>> 16));
    if (dot <= 0) begin
      ka = 0;
      kb = 0;
    end else begin
      lead = 0;
      for (int i = 0; i < 63; i++) begin
        if (dot[i]) begin
          lead = i;
        end
      end
      m   = (lead >= 15) ? (dot >>> (lead - 15)) : (dot <<< (15 - lead));
      y0  = (64'sd1 <<< 23) / (256 + ((m >>> 7) & 255));
      q0  = (y0 * y0) >>> 15;
      y1  = 2 * y0 - ((m * q0) >>> 15);
      if (y1 > 65535) begin
        y1 = 65535;
      end
      ec  = sat(e, 32);
      pra = ((ec * wa) >>> 12) * y1;
      prb = ((ec * wb) >>> 12) * y1;
      if (lead >= 7) begin
        ka = sat(pra >>> (lead - 7), 24);
        kb = sat(prb >>> (lead - 7), 24);
      end else begin
        ka = sat(pra <<< (7 - lead), 24);
        kb = sat(prb <<< (7 - lead), 24);
      end
    end
    for (int c = 0; c < 3; c++) begin
      da[c] = (ka * r[c]) >>> 22;
      db[c] = -((kb * r[c]) >>> 22);
    end
  endtask

  // Slice model
  typedef struct {
    int          natoms;
    int          nbonds;
    int          entry [4];
    bit          has_ref;
    bit          valid;
  } desc_t;

  desc_t        model_desc [256];
  logic [63:0]  model_bond [512];
  logic [127:0] model_ref  [512];
  logic [127:0] model_cur  [512];
  int           model_owner [512];
  bit           model_occupied [512];

  typedef struct {
    logic [1:0]   kind;
    logic [223:0] data;
  } result_t;

  result_t expected [int][$];
  int      expected_count = 0;
  int      received_count = 0;
  int      capped_count = 0;

  function automatic vec_t record_pos(input logic [127:0] record);
    vec_t v;
    v[0] = record[31:0];
    v[1] = record[63:32];
    v[2] = record[95:64];
    return v;
  endfunction

  function automatic void expect_result(input int tag, input logic [1:0] kind, input logic [127:0] record);
    result_t item;
    item.kind = kind;
    item.data = {96'd0, record};
    expected[tag].push_back(item);
    expected_count++;
  endfunction

  // Runs one cluster to its result and queues its home results
  task automatic solve_cluster(input int d);
    vec_t pos [4];
    vec_t refs [4];
    vec_t start [4];
    longint da [3];
    longint db [3];
    bit passed;
    bit all_passed;
    int limit;
    int iteration;
    int pa;
    int pb;
    logic [63:0] bond;
    logic [127:0] record;
    for (int a = 0; a < model_desc[d].natoms; a++) begin
      pos[a]  = record_pos(model_cur[model_desc[d].entry[a]]);
      refs[a] = model_desc[d].has_ref ? record_pos(model_ref[model_desc[d].entry[a]]) : pos[a];
    end
    limit = (cfg_cap == 0) ? 1 : int'(cfg_cap);
    iteration = 0;
    forever begin
      iteration++;
      start = pos;
      all_passed = 1'b1;
      for (int b = 0; b < model_desc[d].nbonds; b++) begin
        bond = model_bond[model_desc[d].entry[b]];
        pa = bond[61:60];
        pb = bond[63:62];
        correct_bond(start[pa], start[pb], refs[pa], refs[pb], longint'(bond[35:0]), longint'(bond[47:36]),
                     longint'(bond[59:48]), longint'(cfg_tol), passed, da, db);
        all_passed &= passed;
        for (int c = 0; c < 3; c++) begin
          pos[pa][c] = pos[pa][c] + int'(da[c]);
          pos[pb][c] = pos[pb][c] + int'(db[c]);
        end
      end
      if (all_passed || iteration == limit) begin
        break;
      end
    end
    if (!all_passed) begin
      capped_count++;
    end
    if ($test$plusargs("debug")) begin
      $display("cluster %0d natoms %0d nbonds %0d iterations %0d passed %0d", d, model_desc[d].natoms,
               model_desc[d].nbonds, iteration, all_passed);
      for (int a = 0; a < model_desc[d].natoms; a++) begin
        $display("  atom %0d entry %0d cur %h ref %h", a, model_desc[d].entry[a], model_cur[model_desc[d].entry[a]],
                 model_desc[d].has_ref ? model_ref[model_desc[d].entry[a]] : model_cur[model_desc[d].entry[a]]);
      end
      for (int b = 0; b < model_desc[d].nbonds; b++) begin
        $display("  bond %0d %h", b, model_bond[model_desc[d].entry[b]]);
      end
    end
    for (int a = 0; a < model_desc[d].natoms; a++) begin
      record = {model_cur[model_desc[d].entry[a]][127:96], pos[a][2], pos[a][1], pos[a][0]};
      model_ref[model_desc[d].entry[a]] = record;
      expect_result({cfg_slice_id, 9'(model_desc[d].entry[a])}, 2'd0, record);
    end
    model_desc[d].has_ref = 1'b1;
  endtask

  // Dispatcher side
  typedef struct {
    logic [1:0]   kind;
    logic [8:0]   index;
    logic [511:0] data;
  } xfer_t;

  xfer_t dsp_queue [$];
  int    dsp_credits = 0;
  int    dsp_gap = 1;
  int    dsp_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dsp_credits  = 0;
      dsp_in_valid <= 1'b0;
    end else begin
      if (dsp_in_credit) begin
        dsp_credits++;
      end
      if (dsp_wait > 0) begin
        dsp_wait--;
      end
      if (dsp_queue.size() > 0 && dsp_credits > 0 && dsp_wait == 0) begin
        xfer_t item;
        item = dsp_queue.pop_front();
        dsp_in_valid <= 1'b1;
        dsp_in_kind  <= item.kind;
        dsp_in_index <= item.index;
        dsp_in_data  <= item.data;
        dsp_credits--;
        dsp_wait = dsp_gap - 1;
      end else begin
        dsp_in_valid <= 1'b0;
        dsp_in_data  <= 'x;
      end
    end
  end

  function automatic void send_word(input logic [1:0] kind, input int index, input logic [63:0] word);
    xfer_t item;
    item.kind  = kind;
    item.index = 9'(index);
    item.data  = {448'd0, word};
    dsp_queue.push_back(item);
  endfunction

  // Loads a beat and predicts its pass-on results
  function automatic void send_beat(input int base, input logic [127:0] records [4]);
    xfer_t item;
    item.kind  = 2'd0;
    item.index = 9'(base);
    for (int i = 0; i < 4; i++) begin
      int e;
      e = base + i;
      item.data[128*i +: 128] = records[i];
      if (model_owner[e] >= 0) begin
        model_cur[e] = records[i];
      end else if (records[i][127:120] == 8'hFF) begin
        model_occupied[e] = 1'b0;
      end else begin
        model_occupied[e] = 1'b1;
        expect_result({cfg_slice_id, 9'(e)}, 2'd0, records[i]);
      end
    end
    dsp_queue.push_back(item);
  endfunction

  // Result side, with optional back-pressure
  int      res_owed;
  int      res_held;
  int      res_stall_percent = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      res_owed = RES_DEPTH;
      res_held = 0;
      res_out_credit <= 1'b0;
    end else begin
      if (res_out_valid) begin
        int tag;
        result_t item;
        tag = int'(res_out_tag);
        received_count++;
        if (res_held >= RES_DEPTH) begin
          $error("result port overrun at cycle %0d", cycle);
          errors++;
        end
        res_held++;
        if (!expected.exists(tag) || expected[tag].size() == 0) begin
          $error("unexpected result tag %h kind %0d data %h", res_out_tag, res_out_kind, res_out_data);
          errors++;
        end else begin
          item = expected[tag].pop_front();
          checked++;
          if (item.kind !== res_out_kind || item.data !== res_out_data) begin
            $error("result tag %h: kind %0d data %h, expected kind %0d data %h",
                   res_out_tag, res_out_kind, res_out_data, item.kind, item.data);
            errors++;
          end
        end
      end
      if (res_held > 0 && ($urandom_range(99) >= res_stall_percent)) begin
        res_held--;
        res_owed++;
      end
      if (res_owed > 0) begin
        res_out_credit <= 1'b1;
        res_owed--;
      end else begin
        res_out_credit <= 1'b0;
      end
    end
  end

  // Rehoming flits in
  logic [256:0] rho_queue [$];
  int           rho_credits = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rho_credits = 0;
      rho_in_valid <= 1'b0;
    end else begin
      if (rho_in_credit) begin
        rho_credits++;
      end
      if (rho_queue.size() > 0 && rho_credits > 0) begin
        logic [256:0] flit;
        flit = rho_queue.pop_front();
        rho_in_valid <= 1'b1;
        rho_in_last  <= flit[256];
        rho_in_data  <= flit[255:0];
        rho_credits--;
      end else begin
        rho_in_valid <= 1'b0;
        rho_in_last  <= 1'b0;
      end
    end
  end

  // Rehoming flits out, collected
  logic [256:0] rho_out_seen [$];
  int           rho_out_owed;

  always @(posedge clk) begin
    if (!rst_n) begin
      rho_out_owed = RHO_DEPTH;
      rho_out_credit <= 1'b0;
    end else begin
      if (rho_out_valid) begin
        rho_out_seen.push_back({rho_out_last, rho_out_data});
        rho_out_owed++;
      end
      if (rho_out_owed > 0) begin
        rho_out_credit <= 1'b1;
        rho_out_owed--;
      end else begin
        rho_out_credit <= 1'b0;
      end
    end
  end

  // Reservation answers: every request is refused
  int ans_delay = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rsv_ans_valid <= 1'b0;
      ans_delay = 0;
    end else begin
      rsv_ans_valid <= 1'b0;
      if (rsv_req_valid && ans_delay == 0) begin
        ans_delay = 1;
      end else if (ans_delay > 0 && ans_delay < 4) begin
        ans_delay++;
        if (ans_delay == 4) begin
          rsv_ans_valid <= 1'b1;
          rsv_ans_grant <= 1'b0;
        end
      end else if (ans_delay >= 4 && !rsv_req_valid) begin
        ans_delay = 0;
      end
    end
  end

  // Topology helpers
  function automatic void reset_model();
    for (int e = 0; e < 512; e++) begin
      model_owner[e]    = -1;
      model_occupied[e] = 1'b0;
      model_cur[e]      = '0;
      model_ref[e]      = '0;
      model_bond[e]     = '0;
    end
    for (int d = 0; d < 256; d++) begin
      model_desc[d].valid   = 1'b0;
      model_desc[d].has_ref = 1'b0;
      model_desc[d].natoms  = 0;
      model_desc[d].nbonds  = 0;
    end
  endfunction

  function automatic logic [63:0] descriptor_word(input int d);
    logic [63:0] word;
    word = '0;
    for (int a = 0; a < model_desc[d].natoms; a++) begin
      word[9*a +: 9] = 9'(model_desc[d].entry[a]);
    end
    word[38:36] = 3'(model_desc[d].natoms);
    word[40:39] = 2'(model_desc[d].nbonds);
    return word;
  endfunction

  // Base position of an atom of a cluster, about one length unit apart
  int cluster_x [256];
  int cluster_y [256];
  int cluster_z [256];

  function automatic logic [127:0] atom_record(input int d, input int a, input int jitter, input int id);
    int x;
    int y;
    int z;
    x = cluster_x[d] + ((a == 1) ? 65536 : 0) + $signed($urandom_range(2 * jitter)) - jitter;
    y = cluster_y[d] + ((a == 2) ? 60000 : 0) + $signed($urandom_range(2 * jitter)) - jitter;
    z = cluster_z[d] + ((a == 3) ? 70000 : 0) + $signed($urandom_range(2 * jitter)) - jitter;
    return {8'(a + 1), 24'(id), z, y, x};
  endfunction

  function automatic void add_cluster(input int d, input int entries [4], input int natoms, input int nbonds,
                                      input bit star);
    model_desc[d].valid   = 1'b1;
    model_desc[d].has_ref = 1'b0;
    model_desc[d].natoms  = natoms;
    model_desc[d].nbonds  = nbonds;
    for (int a = 0; a < 4; a++) begin
      model_desc[d].entry[a] = (a < natoms) ? entries[a] : 0;
      if (a < natoms) begin
        model_owner[entries[a]] = d;
      end
    end
    cluster_x[d] = $signed($urandom_range(32'h0100_0000)) - 32'sh0080_0000;
    cluster_y[d] = $signed($urandom_range(32'h0100_0000)) - 32'sh0080_0000;
    cluster_z[d] = $signed($urandom_range(32'h0100_0000)) - 32'sh0080_0000;
    send_word(2'd1, d, descriptor_word(d));
    for (int b = 0; b < nbonds; b++) begin
      logic [63:0] bond;
      int          pa;
      int          pb;
      longint      length;
      if (nbonds == natoms) begin
        pa = b;
        pb = (b + 1) % natoms;
      end else if (star) begin
        pa = 0;
        pb = b + 1;
      end else begin
        pa = b;
        pb = b + 1;
      end
      length = (pb == 1) ? 65536 : ((pb == 2) ? 60000 : 70000);
      if (pa != 0 || pb == 0) begin
        length = length + 20000;
      end
      bond = '0;
      bond[35:0]  = 36'(length * length);
      bond[47:36] = 12'(1024 + $urandom_range(1024));
      bond[59:48] = 12'(4096 / 2 - 512 + $urandom_range(256));
      bond[61:60] = 2'(pa);
      bond[63:62] = 2'(pb);
      model_bond[entries[b]] = bond;
      send_word(2'd2, entries[b], bond);
    end
  endfunction

  // One step of loads for the entries below limit, in home order
  function automatic void send_step(input int limit, input int jitter, input int step);
    for (int base = 0; base < limit; base += 4) begin
      logic [127:0] records [4];
      for (int i = 0; i < 4; i++) begin
        int e;
        e = base + i;
        if (model_owner[e] >= 0) begin
          int d;
          int a;
          d = model_owner[e];
          a = 0;
          for (int k = 0; k < model_desc[d].natoms; k++) begin
            if (model_desc[d].entry[k] == e) begin
              a = k;
            end
          end
          records[i] = atom_record(d, a, jitter, e + 1000 * step);
        end else if ((e % 5) == 3) begin
          records[i] = {8'hFF, 24'(e), 96'(0)};
        end else begin
          records[i] = {8'h07, 24'(e + 1000 * step), 32'($urandom), 32'($urandom), 32'($urandom)};
        end
      end
      send_beat(base, records);
    end
  endfunction

  // Predicts the results of every cluster after a step's loads
  task automatic solve_all();
    for (int d = 0; d < 256; d++) begin
      if (model_desc[d].valid) begin
        solve_cluster(d);
      end
    end
  endtask

  task automatic wait_results(input int limit);
    int start;
    start = cycle;
    while (received_count < expected_count && (cycle - start) < limit) begin
      @(posedge clk);
    end
    if (received_count != expected_count) begin
      $error("%0d results of %0d after %0d cycles", received_count, expected_count, limit);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic do_reset();
    rst_n <= 1'b0;
    wait_cycles(16);
    rst_n <= 1'b1;
    wait_cycles(2);
  endtask

  // Tests
  // Mixed clusters of two to four atoms, plain and empty atoms, two steps
  task automatic test_basic(input int stall_percent);
    int d;
    int pool [$];
    cfg_cap = 8'd5;
    cfg_tol = 16'd40;
    reset_model();
    send_word(2'd3, 0, 64'd0);
    d = 0;
    for (int e = 0; e < 96; e++) begin
      if ((e % 5) != 3 && (e % 7) != 6) begin
        pool.push_back(e);
      end
    end
    pool.shuffle();
    while (pool.size() >= 4) begin
      int entries [4];
      int natoms;
      int nbonds;
      natoms = 2 + (d % 3);
      nbonds = (natoms == 2) ? 1 : natoms - 1 + (d % 2);
      if (nbonds > 3) begin
        nbonds = 3;
      end
      for (int a = 0; a < 4; a++) begin
        entries[a] = (a < natoms) ? pool.pop_front() : 0;
      end
      add_cluster(d, entries, natoms, nbonds, d % 2);
      d++;
    end
    send_step(128, 3000, 1);
    solve_all();
    wait_results(20000);
    res_stall_percent = stall_percent;
    send_step(128, 3000, 2);
    solve_all();
    wait_results(40000);
    res_stall_percent = 0;
    wait_cycles(4);
    if (sts_clusters != 16'(2 * d)) begin
      $error("sts_clusters %0d, expected %0d", sts_clusters, 2 * d);
      errors++;
    end
    if (sts_capped != 16'(capped_count)) begin
      $error("sts_capped %0d, expected %0d", sts_capped, capped_count);
      errors++;
    end
    $display("basic: %0d clusters, %0d results checked, %0d capped", d, checked, capped_count);
  endtask

  // A reservation asked of the slice, then the packet that fills it
  task automatic test_rehome();
    int want;
    int found [$];
    int free_desc;
    int start;
    int answer_cycle;
    int d;
    logic [255:0] flit [3];
    logic [63:0] word;
    test_basic(0);
    want = 3;
    for (int e = 0; e < 512 && found.size() < want; e++) begin
      if (model_owner[e] < 0 && !model_occupied[e]) begin
        found.push_back(e);
      end
    end
    free_desc = -1;
    for (int i = 0; i < 256 && free_desc < 0; i++) begin
      if (!model_desc[i].valid) begin
        free_desc = i;
      end
    end
    @(posedge clk);
    rsv_ask_valid <= 1'b1;
    rsv_ask_count <= 3'(want);
    start = cycle + 1;
    @(posedge clk);
    rsv_ask_valid <= 1'b0;
    answer_cycle = -1;
    for (int i = 0; i < 12; i++) begin
      @(posedge clk);
      if (rsv_give_valid && answer_cycle < 0) begin
        answer_cycle = cycle - start;
        if (!rsv_give_grant || rsv_give_desc != 8'(free_desc)
            || rsv_give_entries != {9'd0, 9'(found[2]), 9'(found[1]), 9'(found[0])}) begin
          $error("reservation answer grant %0d desc %0d entries %h, expected desc %0d entries %0d %0d %0d",
                 rsv_give_grant, rsv_give_desc, rsv_give_entries, free_desc, found[0], found[1], found[2]);
          errors++;
        end
      end
    end
    if (answer_cycle < 0 || answer_cycle > 8) begin
      $error("reservation answered after %0d cycles", answer_cycle);
      errors++;
    end
    $display("rehome: reservation answered %0d cycles after the ask", answer_cycle);

    // Packet from the router into the reserved space
    d = free_desc;
    model_desc[d].valid   = 1'b1;
    model_desc[d].natoms  = want;
    model_desc[d].nbonds  = 2;
    model_desc[d].has_ref = 1'b1;
    for (int a = 0; a < 4; a++) begin
      model_desc[d].entry[a] = (a < want) ? found[a] : 0;
    end
    for (int a = 0; a < want; a++) begin
      model_owner[found[a]] = d;
    end
    cluster_x[d] = 32'sh0012_0000;
    cluster_y[d] = -32'sh0034_0000;
    cluster_z[d] = 32'sh0005_6000;
    word = descriptor_word(d);
    word[59:52] = 8'(d);
    word[62:60] = 3'd0;
    word[63]    = 1'b1;
    flit[0] = '0;
    flit[0][63:0] = word;
    for (int b = 0; b < 2; b++) begin
      logic [63:0] bond;
      longint length;
      length = (b == 0) ? 65536 : 60000;
      bond = '0;
      bond[35:0]  = 36'(length * length);
      bond[47:36] = 12'd1500;
      bond[59:48] = 12'd1700;
      bond[61:60] = 2'd0;
      bond[63:62] = 2'(b + 1);
      model_bond[found[b]] = bond;
      flit[0][64 + 64*b +: 64] = bond;
    end
    flit[1] = '0;
    flit[2] = '0;
    for (int a = 0; a < want; a++) begin
      logic [127:0] record;
      record = atom_record(d, a, 0, 5000 + a);
      model_ref[found[a]] = record;
      flit[1 + a / 2][128 * (a % 2) +: 128] = record;
      expect_result({cfg_slice_id, 9'(found[a])}, 2'd3, record);
    end
    rho_queue.push_back({1'b0, flit[0]});
    rho_queue.push_back({1'b0, flit[1]});
    rho_queue.push_back({1'b1, flit[2]});
    wait_results(2000);

    // Next step runs the arrived cluster on its references
    send_step(128, 2000, 3);
    solve_all();
    wait_results(40000);
    $display("rehome: %0d results checked", checked);
  endtask

  // Sustained workload: descriptor i covers entries 4i..4i+3, steps back to back
  task automatic test_workload(input int steps);
    int stamp [$];
    int first;
    int last;
    int clusters;
    int window;
    real per_cluster;
    cfg_cap = 8'd6;
    cfg_tol = 16'd0;
    dsp_gap = 4;
    reset_model();
    send_word(2'd3, 0, 64'd0);
    for (int d = 0; d < 128; d++) begin
      int entries [4];
      for (int a = 0; a < 4; a++) begin
        entries[a] = 4 * d + a;
      end
      add_cluster(d, entries, 4, 3, 1'b1);
    end
    for (int s = 1; s <= steps; s++) begin
      send_step(512, 2000, s);
      solve_all();
    end
    fork
      begin
        int seen;
        seen = 0;
        while (stamp.size() < 128 * steps) begin
          @(posedge clk);
          if (sts_clusters != 16'(seen)) begin
            seen++;
            stamp.push_back(cycle);
          end
        end
      end
      wait_results(128 * steps * 40);
    join_any
    wait_results(1000);
    wait_cycles(8);
    disable fork;
    if (stamp.size() < 128 * steps) begin
      $error("only %0d clusters retired", stamp.size());
      errors++;
    end else begin
      first = stamp[128];
      last  = stamp[128 * (steps - 1)];
      clusters = 128 * (steps - 2);
      window = last - first;
      per_cluster = real'(window) / real'(clusters);
      $display("workload: %0d clusters in %0d cycles, %0.3f cycles a cluster", clusters, window, per_cluster);
      $display("FIGURE slice_clusters_per_kcycle %0.1f", 1000.0 / per_cluster);
      $display("FIGURE clusters_per_kcycle %0.1f", 4000.0 / per_cluster);
      if (per_cluster > 9.0) begin
        $error("slower than one cluster every 9 cycles");
        errors++;
      end
    end
    $display("workload: %0d results checked", checked);
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "basic";
    end
    reset_model();
    do_reset();
    case (test)
      "basic":    test_basic(0);
      "stall":    test_basic(70);
      "rehome":   test_rehome();
      "workload": test_workload(5);
      default: begin
        $error("unknown test %s", test);
        errors++;
      end
    endcase
    wait_cycles(20);
    if (received_count != expected_count) begin
      $error("%0d results of %0d", received_count, expected_count);
      errors++;
    end
    if (errors == 0 && checked > 0) begin
      $display("%0d passed, 0 failed", checked);
      $display("BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", checked, errors);
      $display("BENCH FAIL");
      $fatal(1, "test %s failed", test);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(longint'(PERIOD) * 200000);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
