// Unit testbench of cab_slice
`timescale 1ps/1ps

module cab_slice_tb #(
  parameter int LANES = 2
);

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

  cab_slice #(.LANES(LANES)) dut (.*);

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
    /*verilator no_inline_task*/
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

  // Rehoming flits out, checked packet by packet
  logic [256:0] rho_out_seen [$];
  int           rho_out_owed;

  always @(posedge clk) begin
    if (!rst_n) begin
      rho_out_owed = RHO_DEPTH;
      rho_out_credit <= 1'b0;
      rho_out_seen.delete();
    end else begin
      if (rho_out_valid) begin
        rho_out_seen.push_back({rho_out_last, rho_out_data});
        rho_out_owed++;
        if (rho_out_seen.size() == 3) begin
          check_packet();
          rho_out_seen.delete();
        end
      end
      if (rho_out_owed > 0) begin
        rho_out_credit <= 1'b1;
        rho_out_owed--;
      end else begin
        rho_out_credit <= 1'b0;
      end
    end
  end

  // Reservation answers
  // A request for another slice is refused four cycles after it is seen. A
  // router request is answered router_delay cycles after it is seen, and
  // granted while router_grant is set. The next request is taken only after
  // rsv_req_valid has been low.
  int          router_delay = 150;
  bit          router_grant = 1'b0;
  int          ans_phase = 0;
  int          ans_wait = 0;
  logic [2:0]  ans_dest;
  logic [2:0]  ans_count;
  int          slice_requests = 0;
  int          router_requests = 0;
  int          router_grants = 0;
  int          answers_while_busy = 0;
  int          copy_waiting [$];
  int          move_waiting [$];
  logic [511:0] move_records [256];
  int          copies = 0;
  int          moves = 0;
  int          copies_of [256];

  always @(posedge clk) begin
    if (!rst_n) begin
      rsv_ans_valid <= 1'b0;
      ans_phase = 0;
      copy_waiting.delete();
    end else begin
      rsv_ans_valid <= 1'b0;
      case (ans_phase)
        0: begin
          if (rsv_req_valid) begin
            ans_dest  = rsv_req_dest;
            ans_count = rsv_req_count;
            ans_wait  = (rsv_req_dest == 3'd4) ? router_delay : 4;
            ans_phase = 1;
            if (rsv_req_dest == 3'd4) begin
              router_requests++;
              if (copy_waiting.size() == 0) begin
                $error("router request at cycle %0d without a copy before it", cycle);
                errors++;
              end else if (model_desc[copy_waiting[0]].natoms != int'(rsv_req_count)) begin
                $error("router request for %0d atoms, copy of descriptor %0d has %0d", rsv_req_count,
                       copy_waiting[0], model_desc[copy_waiting[0]].natoms);
                errors++;
              end
            end else begin
              slice_requests++;
              if (rsv_req_dest == {1'b0, cfg_slice_id} || rsv_req_dest > 3'd4) begin
                $error("request for destination %0d", rsv_req_dest);
                errors++;
              end
            end
          end
        end
        1: begin
          if (!rsv_req_valid || rsv_req_dest != ans_dest || rsv_req_count != ans_count) begin
            $error("request changed before its answer at cycle %0d: valid %0d dest %0d count %0d", cycle,
                   rsv_req_valid, rsv_req_dest, rsv_req_count);
            errors++;
          end
          ans_wait--;
          if (ans_wait == 0) begin
            rsv_ans_valid <= 1'b1;
            rsv_ans_grant <= (ans_dest == 3'd4) && router_grant;
            ans_phase = 2;
            if (ans_dest == 3'd4) begin
              if (int'(dut.u_scatter.state) != 0) begin
                answers_while_busy++;
              end
              if (router_grant && copy_waiting.size() > 0) begin
                depart_expected(copy_waiting[0]);
              end
              void'(copy_waiting.pop_front());
            end
          end
        end
        default: begin
          if (!rsv_req_valid) begin
            ans_phase = 0;
          end
        end
      endcase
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

  // Step server
  // A step's loads and predictions run in this one process. Tasks are built
  // inline at every call in Verilator, and with ten calls of them the bench
  // did not finish building in an hour.
  int   step_limit;
  int   step_jitter;
  int   step_number;
  bit   step_busy = 1'b0;
  event step_go;

  always begin
    @(step_go);
    send_step(step_limit, step_jitter, step_number);
    solve_all();
    step_busy = 1'b0;
  end

  task automatic run_step(input int limit, input int jitter, input int step);
    step_limit  = limit;
    step_jitter = jitter;
    step_number = step;
    step_busy   = 1'b1;
    -> step_go;
    wait (!step_busy);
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
    cfg_cap = 8'd5;
    cfg_tol = 16'd40;
    basic_topology(d);
    run_step(128, 3000, 1);
    wait_results(20000);
    res_stall_percent = stall_percent;
    run_step(128, 3000, 2);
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

  // Clusters of two to four atoms over the first 96 entries, with plain and
  // empty entries between them
  task automatic basic_topology(output int d);
    int pool [$];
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
  endtask

  // A reservation asked of the slice, then the packet that fills it
  task automatic test_rehome();
    int want;
    int found [$];
    int free_desc;
    int d;
    logic [255:0] flit [3];
    logic [63:0] word;
    test_basic(0);
    want = 3;
    ask_reservation(want, found, free_desc);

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
    run_step(128, 2000, 3);
    wait_results(40000);
    $display("rehome: %0d results checked", checked);
  endtask

  // Reservation asked of the slice. The answer must come within eight cycles
  // and take the lowest free entries and descriptor.
  task automatic ask_reservation(input int want, output int found [$], output int free_desc);
    int start;
    int answer_cycle;
    logic [35:0] entries;
    found.delete();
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
    entries = '0;
    for (int a = 0; a < want; a++) begin
      entries[9*a +: 9] = 9'(found[a]);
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
        if (!rsv_give_grant || rsv_give_desc != 8'(free_desc) || rsv_give_entries != entries) begin
          $error("reservation answer grant %0d desc %0d entries %h, expected desc %0d entries %h",
                 rsv_give_grant, rsv_give_desc, rsv_give_entries, free_desc, entries);
          errors++;
        end
      end
    end
    if (answer_cycle < 0 || answer_cycle > 8) begin
      $error("reservation answered after %0d cycles", answer_cycle);
      errors++;
    end
    $display("%s: reservation answered %0d cycles after the ask", test, answer_cycle);
  endtask

  // Packets on rho_out_
  // A copy (bit 51 set) must match the cluster's coming results and come
  // while no router request is out. Any other packet must be the move of a
  // granted router request.
  function automatic void check_packet();
    logic [255:0] flit [3];
    logic [255:0] want [3];
    logic [63:0]  word;
    logic [127:0] records [4];
    int           d;
    bit           copy;
    for (int i = 0; i < 3; i++) begin
      flit[i] = rho_out_seen[i][255:0];
    end
    if (rho_out_seen[0][256] || rho_out_seen[1][256] || !rho_out_seen[2][256]) begin
      $error("packet framing: last %0d%0d%0d", rho_out_seen[0][256], rho_out_seen[1][256], rho_out_seen[2][256]);
      errors++;
    end
    d    = int'(flit[0][59:52]);
    copy = flit[0][51];
    if (copy) begin
      copies++;
      copies_of[d]++;
      if (copy_waiting.size() != 0 || (ans_phase == 1 && ans_dest == 3'd4)) begin
        $error("copy of descriptor %0d at cycle %0d while a router request is out", d, cycle);
        errors++;
      end
      if (!model_desc[d].valid) begin
        $error("copy of descriptor %0d, which holds no cluster", d);
        errors++;
        return;
      end
      for (int a = 0; a < 4; a++) begin
        int tag;
        records[a] = '0;
        if (a < model_desc[d].natoms) begin
          tag = int'({cfg_slice_id, 9'(model_desc[d].entry[a])});
          if (expected.exists(tag) && expected[tag].size() > 0) begin
            records[a] = expected[tag][0].data[127:0];
          end
        end
      end
      copy_waiting.push_back(d);
    end else begin
      moves++;
      if (move_waiting.size() == 0 || move_waiting[0] != d) begin
        $error("packet for descriptor %0d at cycle %0d, but no move was granted for it", d, cycle);
        errors++;
        return;
      end
      void'(move_waiting.pop_front());
      for (int a = 0; a < 4; a++) begin
        records[a] = move_records[d][128*a +: 128];
      end
    end

    word = '0;
    for (int a = 0; a < model_desc[d].natoms; a++) begin
      word[9*a +: 9] = 9'(model_desc[d].entry[a]);
    end
    word[38:36] = 3'(model_desc[d].natoms);
    word[40:39] = 2'(model_desc[d].nbonds);
    word[51]    = copy;
    word[59:52] = 8'(d);
    word[62:60] = 3'd4;
    want[0] = '0;
    want[0][63:0] = word;
    for (int b = 0; b < model_desc[d].nbonds; b++) begin
      want[0][64 + 64*b +: 64] = model_bond[model_desc[d].entry[b]];
    end
    want[1] = '0;
    want[2] = '0;
    for (int a = 0; a < model_desc[d].natoms; a++) begin
      want[1 + a / 2][128 * (a % 2) +: 128] = records[a];
    end
    for (int i = 0; i < 3; i++) begin
      checked++;
      if (flit[i] !== want[i]) begin
        $error("%s of descriptor %0d, flit %0d: %h, expected %h", copy ? "copy" : "move", d, i, flit[i], want[i]);
        errors++;
      end
    end
  endfunction

  // A granted router request: the parked cluster's coming results turn into
  // kind departed, its move follows, and it leaves the slice
  function automatic void depart_expected(input int d);
    for (int a = 0; a < model_desc[d].natoms; a++) begin
      int e;
      int tag;
      e   = model_desc[d].entry[a];
      tag = int'({cfg_slice_id, 9'(e)});
      if (!expected.exists(tag) || expected[tag].size() == 0) begin
        $error("grant for descriptor %0d, but entry %0d has no result to come", d, e);
        errors++;
      end else begin
        expected[tag][0].kind = 2'd2;
        move_records[d][128*a +: 128] = expected[tag][0].data[127:0];
      end
      model_owner[e]    = -1;
      model_occupied[e] = 1'b0;
    end
    model_desc[d].valid = 1'b0;
    move_waiting.push_back(d);
    router_grants++;
  endfunction

  // Region registers
  // The node holds every x below X_HI. From X_MID up it is slice 1's, below
  // that slice 0's, so a cluster's x alone says where it goes.
  localparam int X_ROUTER = 32'sh3000_0000;
  localparam int X_SLICE1 = 32'sh1800_0000;

  task automatic set_regions();
    cfg_slice_id = 2'd0;
    cfg_x_lo     = 32'h8000_0000;
    cfg_x_mid    = 32'h1000_0000;
    cfg_x_hi     = 32'h2000_0000;
    cfg_y_lo     = 32'h8000_0000;
    cfg_y_mid    = 32'h8000_0000;
    cfg_y_hi     = 32'h7FFF_FFFF;
  endtask

  // Lane issue and parking, watched in every cycle
  bit issue_check = 1'b0;
  int issue_low;
  int issue_high;
  int parked_cycles = 0;
  int issue_misses = 0;
  int parked_count [LANES];

  logic [LANES-1:0] lane_issue;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign lane_issue[l]   = dut.g_lane[l].u_engine.in_valid;
    assign parked_count[l] = $countones(dut.u_scatter.parked[l]);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (parked_count.sum() > 1) begin
        $error("two clusters parked at cycle %0d", cycle);
        errors++;
      end
      if (issue_check && int'(sts_clusters) >= issue_low && int'(sts_clusters) < issue_high
          && dut.u_scatter.held) begin
        parked_cycles++;
        if (!(&lane_issue)) begin
          issue_misses++;
        end
      end
    end
  end

  // Router moves: a cluster that leaves the node is refused in the first step,
  // asks again after its next result and is granted in the second, and its
  // entries take plain atoms in the third. Another cluster asks for slice 1.
  task automatic test_router();
    int clusters;
    int leaving;
    int other;
    cfg_cap = 8'd5;
    cfg_tol = 16'd40;
    set_regions();
    cfg_rehome_en = 1'b1;
    basic_topology(clusters);
    leaving = 5;
    other   = 8;
    cluster_x[leaving] = X_ROUTER;
    cluster_x[other]   = X_SLICE1;

    router_grant = 1'b0;
    router_delay = 60;
    run_step(128, 3000, 1);
    wait_results(20000);
    if (copies_of[leaving] != 1 || router_requests != 1) begin
      $error("step 1: %0d copies of descriptor %0d and %0d router requests, expected 1 and 1", copies_of[leaving],
             leaving, router_requests);
      errors++;
    end

    router_grant = 1'b1;
    run_step(128, 3000, 2);
    wait_results(20000);
    wait_cycles(20);
    if (copies_of[leaving] != 2 || router_grants != 1 || moves != 1 || move_waiting.size() != 0) begin
      $error("step 2: %0d copies of descriptor %0d, %0d grants, %0d moves", copies_of[leaving], leaving,
             router_grants, moves);
      errors++;
    end
    for (int a = 0; a < model_desc[leaving].natoms; a++) begin
      if (dut.in_cluster[model_desc[leaving].entry[a]]) begin
        $error("entry %0d still in a cluster after its move", model_desc[leaving].entry[a]);
        errors++;
      end
    end
    if (dut.desc_valid[leaving] || dut.in_flight[leaving]) begin
      $error("descriptor %0d still valid after its move", leaving);
      errors++;
    end
    if (sts_moves != 16'd1) begin
      $error("sts_moves %0d, expected 1", sts_moves);
      errors++;
    end

    router_grant = 1'b0;
    run_step(128, 3000, 3);
    wait_results(20000);
    wait_cycles(4);
    if (sts_clusters != 16'(3 * clusters - 1)) begin
      $error("sts_clusters %0d, expected %0d", sts_clusters, 3 * clusters - 1);
      errors++;
    end
    $display("router: %0d router and %0d slice requests, %0d copies, %0d moves, %0d results checked",
             router_requests, slice_requests, copies, moves, checked);
  endtask

  // Workload clusters with rehoming on: one in eight leaves the node and is
  // refused after 150 cycles, one in eight asks for slice 1. While a cluster
  // is parked every lane must issue in every cycle of the steady state.
  task automatic test_park(input int steps);
    int leaving;
    real per_cluster;
    workload_topology();
    for (int d = 0; d < 128; d++) begin
      if (d % 8 == 3) begin
        cluster_x[d] = X_ROUTER;
      end else if (d % 8 == 6) begin
        cluster_x[d] = X_SLICE1;
      end
    end
    set_regions();
    cfg_rehome_en = 1'b1;
    router_grant  = 1'b0;
    router_delay  = 150;
    issue_low     = 128;
    issue_high    = 128 * (steps - 1);
    issue_check   = 1'b1;
    for (int s = 1; s <= steps; s++) begin
      run_step(512, 2000, s);
    end
    count_retired(steps);
    issue_check = 1'b0;

    if (stamp.size() >= 128 * steps) begin
      per_cluster = real'(stamp[128 * (steps - 1)] - stamp[128]) / real'(128 * (steps - 2));
      $display("park: %0.3f cycles a cluster with rehoming on", per_cluster);
      $display("FIGURE park_slice_clusters_per_kcycle %0.1f", 1000.0 / per_cluster);
    end
    leaving = 16 * steps;
    $display("park: %0d clusters would leave the node, %0d asked, %0d stayed home behind a parked one",
             leaving, copies, leaving - copies);
    $display("park: %0d router and %0d slice requests, %0d answers while another cluster was served",
             router_requests, slice_requests, answers_while_busy);
    $display("park: %0d steady cycles with a parked cluster, %0d of them without an issue on every lane",
             parked_cycles, issue_misses);
    if (copies != router_requests || copies == 0 || copies >= leaving) begin
      $error("%0d copies and %0d router requests for %0d clusters that leave", copies, router_requests, leaving);
      errors++;
    end
    if (answers_while_busy == 0 || parked_cycles == 0 || issue_misses != 0) begin
      $error("parking not shown: %0d answers while busy, %0d parked cycles, %0d missed issues",
             answers_while_busy, parked_cycles, issue_misses);
      errors++;
    end
    begin
      int again;
      again = 0;
      for (int d = 0; d < 128; d++) begin
        if (copies_of[d] >= 2) begin
          again++;
        end
      end
      $display("park: %0d clusters asked in more than one step", again);
      if (again == 0) begin
        $error("no refused cluster asked again");
        errors++;
      end
    end
    $display("park: %0d results checked", checked);
  endtask

  // Release of a reservation: its entries and descriptor are free again and
  // no memory is written. The packet's other fields hold data that a landing
  // would write.
  task automatic test_release();
    int want;
    int found [$];
    int again [$];
    int desc;
    int desc_again;
    int results_before;
    logic [63:0]  desc_mem [256];
    logic [63:0]  bond_mem [2][256];
    logic [127:0] cur_mem  [2][256];
    logic [127:0] ref_mem  [2][256];
    logic [255:0] flit [3];
    logic [63:0]  word;
    test_basic(0);
    want = 3;
    ask_reservation(want, found, desc);
    wait_cycles(8);
    for (int a = 0; a < want; a++) begin
      if (!dut.in_cluster[found[a]]) begin
        $error("entry %0d not taken by its reservation", found[a]);
        errors++;
      end
    end
    if (!dut.reserved[desc]) begin
      $error("descriptor %0d not taken by its reservation", desc);
      errors++;
    end

    for (int i = 0; i < 256; i++) begin
      desc_mem[i]    = dut.u_desc.u_ram.mem[i];
      bond_mem[0][i] = dut.u_bond_0.u_ram.mem[i];
      bond_mem[1][i] = dut.u_bond_1.u_ram.mem[i];
      cur_mem[0][i]  = dut.u_cur_0.u_ram.mem[i];
      cur_mem[1][i]  = dut.u_cur_1.u_ram.mem[i];
      ref_mem[0][i]  = dut.u_ref_0.u_ram.mem[i];
      ref_mem[1][i]  = dut.u_ref_1.u_ram.mem[i];
    end

    word = '0;
    for (int a = 0; a < want; a++) begin
      word[9*a +: 9] = 9'(found[a]);
    end
    word[38:36] = 3'(want);
    word[40:39] = 2'd2;
    word[51]    = 1'b1;
    word[59:52] = 8'(desc);
    word[62:60] = {1'b0, cfg_slice_id};
    word[63]    = 1'b1;
    flit[0] = {{3{64'hA5A5_0000_5A5A_FFFF}}, word};
    flit[1] = {8{32'hDEAD_BEEF}};
    flit[2] = {8{32'h1234_5678}};
    results_before = received_count;
    rho_queue.push_back({1'b0, flit[0]});
    rho_queue.push_back({1'b0, flit[1]});
    rho_queue.push_back({1'b1, flit[2]});
    wait_cycles(60);

    if (received_count != results_before) begin
      $error("%0d results after a release", received_count - results_before);
      errors++;
    end
    for (int a = 0; a < want; a++) begin
      if (dut.in_cluster[found[a]] || dut.loaded[found[a]] || dut.occupied[found[a]]) begin
        $error("entry %0d not free after the release", found[a]);
        errors++;
      end
    end
    if (dut.reserved[desc] || dut.desc_valid[desc]) begin
      $error("descriptor %0d not free after the release", desc);
      errors++;
    end
    for (int i = 0; i < 256; i++) begin
      if (desc_mem[i] !== dut.u_desc.u_ram.mem[i] || bond_mem[0][i] !== dut.u_bond_0.u_ram.mem[i]
          || bond_mem[1][i] !== dut.u_bond_1.u_ram.mem[i] || cur_mem[0][i] !== dut.u_cur_0.u_ram.mem[i]
          || cur_mem[1][i] !== dut.u_cur_1.u_ram.mem[i] || ref_mem[0][i] !== dut.u_ref_0.u_ram.mem[i]
          || ref_mem[1][i] !== dut.u_ref_1.u_ram.mem[i]) begin
        $error("memory word %0d written by the release", i);
        errors++;
      end
    end
    checked++;

    // The same space is granted again
    ask_reservation(want, again, desc_again);
    if (desc_again != desc || again != found) begin
      $error("second reservation took descriptor %0d, the released one was %0d", desc_again, desc);
      errors++;
    end
    rho_queue.push_back({1'b0, flit[0]});
    rho_queue.push_back({1'b0, flit[1]});
    rho_queue.push_back({1'b1, flit[2]});
    wait_cycles(60);

    // Clusters run on as before
    run_step(128, 3000, 3);
    wait_results(40000);
    $display("release: %0d results checked", checked);
  endtask

  // Sustained workload: descriptor i covers entries 4i..4i+3, steps back to back
  task automatic test_workload(input int steps);
    int first;
    int last;
    int clusters;
    int window;
    real per_cluster;
    workload_topology();
    for (int s = 1; s <= steps; s++) begin
      run_step(512, 2000, s);
    end
    count_retired(steps);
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
      if (per_cluster > 18.0 / LANES) begin
        $error("slower than one cluster every %0.1f cycles", 18.0 / LANES);
        errors++;
      end
    end
    $display("workload: %0d results checked", checked);
  endtask

  task automatic workload_topology();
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
  endtask

  // Cycle of each cluster's retirement, until every result has come
  int stamp [$];

  task automatic count_retired(input int steps);
    stamp.delete();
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
      "router":   test_router();
      "park":     test_park(4);
      "release":  test_release();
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
