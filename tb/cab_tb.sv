// Self-checking top-level testbench of the cluster atom buffer
`timescale 1ns / 1ps

module cab_tb;

  localparam int STIM_DEPTH = 16384;
  localparam int EXP_DEPTH = 65536;
  localparam int FLIT_DEPTH = 2048;
  localparam int MAX_ERRORS_SHOWN = 30;

  // Stimulus opcodes, as written by the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_RING_WRITE = 8'h02;
  localparam logic [7:0] OP_RING_READ = 8'h03;
  localparam logic [7:0] OP_RING_SYNC = 8'h04;
  localparam logic [7:0] OP_RING_FRAME = 8'h05;
  localparam logic [7:0] OP_BARRIER = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_ROUTER_FLIT = 8'h08;
  localparam logic [7:0] OP_READY_MODE = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0B;
  localparam logic [7:0] OP_RING_RESET = 8'h0C;
  localparam logic [7:0] OP_RESUME = 8'h0D;
  localparam logic [7:0] OP_LINK = 8'h0E;
  localparam logic [7:0] OP_ROUTER_CREDITS = 8'h0F;
  localparam logic [7:0] OP_CHECK = 8'h10;
  localparam logic [7:0] OP_RESET_SWEEP = 8'h11;
  localparam logic [7:0] OP_THROUGHPUT = 8'h12;
  localparam logic [7:0] OP_BURST = 8'h13;
  localparam logic [7:0] OP_ROUTER_WAIT = 8'h14;
  localparam logic [7:0] OP_EXPECT_QUIET = 8'h15;
  localparam logic [7:0] OP_AWAIT_PACKET = 8'h16;
  localparam logic [7:0] OP_FLIT_AFTER = 8'h17;
  localparam logic [7:0] OP_PEER = 8'h18;
  localparam logic [7:0] OP_PEER_RELEASE = 8'h19;
  localparam logic [7:0] OP_EITHER = 8'h1A;
  localparam logic [7:0] OP_READ_RESET_SWEEP = 8'h1B;

  // Packet kinds on the router links
  localparam logic [2:0] KIND_MOVE = 3'd0;
  localparam logic [2:0] KIND_REQUEST = 3'd1;
  localparam logic [2:0] KIND_ANSWER = 3'd2;
  localparam logic [2:0] KIND_CANCEL = 3'd3;
  localparam logic [2:0] KIND_DONE = 3'd4;

  // Register addresses used by the bench itself
  localparam logic [7:0] REG_CAP = 8'h02;
  localparam logic [7:0] REG_TOL = 8'h03;
  localparam logic [7:0] REG_ID = 8'h00;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         int_in_valid = 1'b0;
  logic [511:0] int_in_data = '0;
  logic         int_in_ready;
  logic         int_out_valid;
  logic [511:0] int_out_data;
  logic         int_out_ready = 1'b1;
  logic         rtr_in_valid = 1'b0;
  logic         rtr_in_last = 1'b0;
  logic [255:0] rtr_in_data = '0;
  logic         rtr_in_credit;
  logic         rtr_in_up = 1'b1;
  logic         rtr_out_valid;
  logic         rtr_out_last;
  logic [255:0] rtr_out_data;
  logic         rtr_out_credit = 1'b0;
  logic         rtr_out_up;
  logic         force_in_valid = 1'b0;
  logic [511:0] force_in_data = '0;
  logic         force_out_valid;
  logic [511:0] force_out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in = 8'h00;
  logic [7:0]   ring_out;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  cab dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .int_in_valid    (int_in_valid),
    .int_in_data     (int_in_data),
    .int_in_ready    (int_in_ready),
    .int_out_valid   (int_out_valid),
    .int_out_data    (int_out_data),
    .int_out_ready   (int_out_ready),
    .rtr_in_valid    (rtr_in_valid),
    .rtr_in_last     (rtr_in_last),
    .rtr_in_data     (rtr_in_data),
    .rtr_in_credit   (rtr_in_credit),
    .rtr_in_up       (rtr_in_up),
    .rtr_out_valid   (rtr_out_valid),
    .rtr_out_last    (rtr_out_last),
    .rtr_out_data    (rtr_out_data),
    .rtr_out_credit  (rtr_out_credit),
    .rtr_out_up      (rtr_out_up),
    .force_in_valid  (force_in_valid),
    .force_in_data   (force_in_data),
    .force_out_valid (force_out_valid),
    .force_out_data  (force_out_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run set-up

  string test_name;
  real period_ns;
  longint max_cycles;
  int sweep_step;
  bit verbose;
  logic [575:0] stim [STIM_DEPTH];
  logic [287:0] expected [EXP_DEPTH];
  logic [287:0] flits_expected [FLIT_DEPTH];

  int errors = 0;
  longint cycle = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // Clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 1000000;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("sweep_step=%d", sweep_step)) begin
      sweep_step = 1;
    end
  end

  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog

  always @(posedge clk) begin
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: run did not end within %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Force-return pass-through: random beats in, the same beats two cycles later out

  logic [512:0] force_history_1;
  logic [512:0] force_history_2;
  int force_checked = 0;

  always @(negedge clk) begin
    force_in_valid <= $urandom_range(1);
    for (int i = 0; i < 16; i++) begin
      force_in_data[32*i +: 32] <= $urandom;
    end
  end

  always @(posedge clk) begin
    if (cycle >= 3) begin
      if ({force_out_valid, force_out_data} !== force_history_2) begin
        fail("force_out is not force_in delayed by two cycles");
      end
      force_checked++;
    end
    force_history_2 <= force_history_1;
    force_history_1 <= {force_in_valid, force_in_data};
  end

  // Core reset

  bit ring_reset_request = 1'b0;
  int ring_reset_length = 4;
  bit reset_done = 1'b1;
  bit abort = 1'b0;
  bit reset_scheduled = 1'b0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
    end
  end

  // Ports closed at every edge at which rst_n is low, the first (E0) included
  always @(posedge clk) begin
    if (!rst_n) begin
      if (int_in_ready !== 1'b0) fail($sformatf("int_in_ready high at edge E%0d of a core reset", reset_cycles));
      if (int_out_valid !== 1'b0) fail($sformatf("int_out_valid high at edge E%0d of a core reset", reset_cycles));
      if (rtr_out_up !== 1'b0) fail($sformatf("rtr_out_up high at edge E%0d of a core reset", reset_cycles));
      if (rtr_in_credit !== 1'b0) fail($sformatf("rtr_in_credit high at edge E%0d of a core reset", reset_cycles));
      if (rtr_out_valid !== 1'b0) fail($sformatf("rtr_out_valid high at edge E%0d of a core reset", reset_cycles));
    end
    if (rst_n && reset_done && cycle > 40) begin
      if ($isunknown({int_in_ready, int_out_valid, rtr_in_credit, rtr_out_valid, rtr_out_up})) begin
        fail("control output unknown after reset");
      end
    end
  end

  task automatic core_reset(input int length, input bit with_ring);
    @(negedge clk);
    reset_done = 1'b0;
    abort = 1'b1;
    rst_n = 1'b0;
    int_in_valid = 1'b0;
    if (with_ring) begin
      ring_reset_length = 4;
      ring_reset_request = 1'b1;
    end
    if (verbose) $display("core reset at cycle %0d for %0d cycles%s", cycle, length, with_ring ? ", with the ring reset" : "");
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
  endtask

  // Integrator output: results checked against the expectations, by atom id

  int exp_count = 0;
  int exp_index_by_id [int][$];
  bit exp_done [EXP_DEPTH];
  int pending_by_group [int];
  int check_mode = 1;
  int results_received = 0;
  int quiet = 0;
  longint step_first [int];
  int step_clusters [int];

  function automatic string describe(input logic [223:0] value);
    return $sformatf("x %0d y %0d z %0d id %06h class %02h field %024h", $signed(value[31:0]), $signed(value[63:32]), $signed(value[95:64]), value[119:96], value[127:120], value[223:128]);
  endfunction

  // Races: two groups of expectations, of which the first result or packet picks one

  int either_a = -1;
  int either_b = -1;
  int race_outcomes [2] = '{0, 0};

  function automatic bit race_group(input int group);
    return either_a >= 0 && (group == either_a || group == either_b);
  endfunction

  task automatic drop_group(input int group);
    foreach (exp_index_by_id[id]) begin
      for (int q = exp_index_by_id[id].size() - 1; q >= 0; q--) begin
        if (int'(expected[exp_index_by_id[id][q]][255:240]) == group) exp_index_by_id[id].delete(q);
      end
    end
    for (int i = 0; i < exp_count; i++) begin
      if (int'(expected[i][255:240]) == group) exp_done[i] = 1'b1;
    end
    pending_by_group[group] = 0;
    flits_pending_by_group[group] = 0;
    for (int p = 0; p < packet_count; p++) begin
      if (int'(flits_expected[packet_start[p]][287:272]) == group) packet_done[p] = 1'b1;
    end
  endtask

  task automatic resolve_race(input int group);
    int other;
    other = (group == either_a) ? either_b : either_a;
    race_outcomes[group == either_a ? 0 : 1]++;
    $display("race: outcome %0d of groups %0d and %0d at cycle %0d", group == either_a ? 1 : 2, either_a, either_b, cycle);
    either_a = -1;
    either_b = -1;
    drop_group(other);
  endtask

  task automatic take_result(input logic [223:0] value, input logic [10:0] tag, input logic [1:0] kind);
    int id;
    int index;
    int position;
    logic [287:0] word;
    int step;
    results_received++;
    if (value[223:128] != '0) begin
      fail($sformatf("result field not zero: %s", describe(value)));
    end
    if (quiet > 0) begin
      fail($sformatf("result while none may arrive: kind %0d tag %03h %s", kind, tag, describe(value)));
    end
    if (check_mode == 0) begin
      return;
    end
    id = int'(value[119:96]);
    if (!exp_index_by_id.exists(id) || exp_index_by_id[id].size() == 0) begin
      fail($sformatf("unexpected result: kind %0d tag %03h %s", kind, tag, describe(value)));
      return;
    end
    position = 0;
    if (either_a >= 0) begin
      // While a race is open, a result may belong to either outcome, so take the first entry of its kind.
      for (int q = 0; q < exp_index_by_id[id].size(); q++) begin
        if (expected[exp_index_by_id[id][q]][236:235] == kind && race_group(int'(expected[exp_index_by_id[id][q]][255:240]))) begin
          position = q;
          break;
        end
      end
    end
    index = exp_index_by_id[id][position];
    exp_index_by_id[id].delete(position);
    word = expected[index];
    if (race_group(int'(word[255:240]))) resolve_race(int'(word[255:240]));
    if (word[236:235] != kind) begin
      fail($sformatf("atom %06h: kind %0d, expected %0d", id, kind, word[236:235]));
    end
    if (!word[238] && word[234:224] != tag) begin
      fail($sformatf("atom %06h: tag %03h (slice %0d entry %0d), expected %03h (slice %0d entry %0d)", id, tag, tag[10:9], tag[8:0], word[234:224], word[234:233], word[232:224]));
    end
    if (word[223:0] != value) begin
      fail($sformatf("atom %06h: received %s\n  expected %s", id, describe(value), describe(word[223:0])));
    end
    exp_done[index] = 1'b1;
    pending_by_group[int'(word[255:240])]--;
    step = int'(word[271:256]);
    if (!step_first.exists(step)) begin
      step_first[step] = cycle;
      step_clusters[step] = 0;
    end
    if (word[237]) begin
      step_clusters[step]++;
    end
  endtask

  always @(posedge clk) begin
    logic [31:0] side_0;
    logic [31:0] side_1;
    if (int_out_valid === 1'b1 && int_out_ready) begin
      side_0 = int_out_data[479:448];
      side_1 = int_out_data[511:480];
      if (side_0[31:14] != 0 || side_1[31:14] != 0) begin
        fail("int_out_ sideband bits above the kind are not zero");
      end
      if (side_1[0] && !side_0[0]) begin
        fail("int_out_ result 1 valid without result 0");
      end
      if (!side_0[0] && (int_out_data[223:0] != 0 || side_0 != 0)) begin
        fail("int_out_ invalid result 0 is not zero");
      end
      if (!side_1[0] && (int_out_data[447:224] != 0 || side_1 != 0)) begin
        fail("int_out_ invalid result 1 is not zero");
      end
      if (side_0[0]) begin
        take_result(int_out_data[223:0], side_0[11:1], side_0[13:12]);
      end
      if (side_1[0]) begin
        take_result(int_out_data[447:224], side_1[11:1], side_1[13:12]);
      end
    end
  end

  // Ready on int_out_

  int ready_mode = 0;
  int ready_chance = 256;
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      int_out_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (ready_mode == 1) begin
      int_out_ready <= ($urandom_range(255) < ready_chance);
    end else begin
      int_out_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (quiet > 0) begin
      quiet <= quiet - 1;
    end
  end

  // Router: flits into the block under its credits, flits out of it under ours

  bit link_was_up = 1'b0;
  int in_credits = 0;
  int out_balance = 0;
  int router_space = 0;
  bit space_armed = 1'b0;
  int router_budget = 0;
  int credit_mode = 0;
  int credit_chance = 256;
  logic [256:0] router_tx [$];
  bit stray_pending = 1'b0;
  logic [256:0] stray_flit;
  logic [255:0] rx_packet [$];
  int flit_count = 0;
  int packet_count = 0;
  int packet_start [FLIT_DEPTH];
  int packet_length [FLIT_DEPTH];
  longint packet_cycle [FLIT_DEPTH];
  bit packet_done [FLIT_DEPTH];
  longint rx_first_cycle;
  int flits_pending_by_group [int];
  int flits_sent = 0;
  int flits_received = 0;
  bit burst_on = 1'b0;
  longint burst_first = -1;
  longint burst_last = -1;
  longint burst_credit_last = -1;
  int burst_flits = 0;
  int burst_credits = 0;

  // Atom 0's id sits in flit 1 of a move and in the record of a one-flit packet
  function automatic logic [23:0] packet_atom(input logic [255:0] first, input logic [255:0] second);
    return (first[43:41] == KIND_MOVE) ? second[119:96] : first[183:160];
  endfunction

  task automatic take_packet();
    int found;
    logic [2:0] kind;
    logic [23:0] atom;
    logic [255:0] first;
    kind = rx_packet[0][43:41];
    atom = packet_atom(rx_packet[0], rx_packet.size() > 1 ? rx_packet[1] : '0);
    found = -1;
    for (int p = 0; p < packet_count; p++) begin
      first = flits_expected[packet_start[p]][255:0];
      if (!packet_done[p] && first[43:41] == kind && packet_atom(first, flits_expected[packet_start[p] + 1][255:0]) == atom) begin
        found = p;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected packet on rtr_out_ (kind %0d, atom 0 id %06h): %064h", kind, atom, rx_packet[0]));
      return;
    end
    for (int f = 0; f < packet_length[found]; f++) begin
      if (flits_expected[packet_start[found]+f][255:0] != rx_packet[f]) begin
        fail($sformatf("packet %0d (kind %0d) flit %0d: received %064h\n  expected %064h", found, kind, f, rx_packet[f], flits_expected[packet_start[found]+f][255:0]));
      end
    end
    packet_done[found] = 1'b1;
    packet_cycle[found] = rx_first_cycle;
    if (!flits_expected[packet_start[found]][259]) begin
      flits_pending_by_group[int'(flits_expected[packet_start[found]][287:272])]--;
    end
    if (race_group(int'(flits_expected[packet_start[found]][287:272]))) resolve_race(int'(flits_expected[packet_start[found]][287:272]));
    if (verbose) $display("packet %0d (kind %0d, atom %06h) at cycle %0d", found, kind, atom, rx_first_cycle);
    peer_take(rx_packet[0], rx_first_cycle);
  endtask

  // The router drops a flit that it samples while its rtr_in_up is low. The block
  // samples rtr_in_up through a register, so it may still send one in each of the first
  // two cycles of a drop, and never later.
  int down_cycles = 0;
  int window_flits = 0;

  always @(posedge clk) begin
    bit up_now;
    up_now = rtr_in_up && (rtr_out_up === 1'b1);
    down_cycles = rtr_in_up ? 0 : down_cycles + 1;
    if (rtr_out_valid === 1'b1 && !rtr_in_up && rtr_out_up === 1'b1 && down_cycles <= 2) begin
      window_flits++;
    end else if (rtr_out_valid === 1'b1) begin
      flits_received++;
      if (quiet > 0) begin
        fail("flit on rtr_out_ while none may arrive");
      end
      if (!up_now) begin
        fail("flit on rtr_out_ while the link is down");
      end else if (out_balance <= 0) begin
        fail("flit on rtr_out_ without a credit");
      end else begin
        out_balance--;
      end
      if (router_space < 256) begin
        router_space++;
      end
      if (rx_packet.size() == 0) rx_first_cycle = cycle;
      rx_packet.push_back(rtr_out_data);
      // Packets are framed by the kind in their first flit, and last must agree
      if (rx_packet.size() == ((rx_packet[0][43:41] == KIND_MOVE) ? 3 : 1)) begin
        if (!rtr_out_last) begin
          fail($sformatf("packet of kind %0d on rtr_out_ without last on its final flit", rx_packet[0][43:41]));
        end
        if (check_mode != 0) begin
          take_packet();
        end
        rx_packet.delete();
      end else if (rtr_out_last) begin
        fail($sformatf("last on flit %0d of a packet of kind %0d on rtr_out_", rx_packet.size() - 1, rx_packet[0][43:41]));
        rx_packet.delete();
      end
    end
    if (up_now && rtr_out_credit) begin
      out_balance++;
    end
    if (up_now && rtr_in_credit === 1'b1) begin
      in_credits++;
      if (burst_on) begin
        burst_credits++;
        burst_credit_last = cycle;
      end
      if (in_credits > 256) begin
        fail("more than 256 credits outstanding on rtr_in_");
      end
    end
    if (!up_now && link_was_up) begin
      in_credits = 0;
      out_balance = 0;
      router_space = 0;
      rx_packet.delete();
      router_tx.delete();
    end
    if (!up_now && link_was_up) begin
      space_armed = 1'b0;
    end
    link_was_up = up_now;
  end

  // Router outputs change at the falling edge, so they already see a link that came up after the last rising edge.
  always @(negedge clk) begin
    bit up_view;
    logic [256:0] flit;
    up_view = rtr_in_up && (rtr_out_up === 1'b1) && rst_n;
    rtr_in_valid <= 1'b0;
    rtr_in_last <= 1'b0;
    rtr_out_credit <= 1'b0;
    if (stray_pending) begin
      rtr_in_valid <= 1'b1;
      rtr_in_last <= stray_flit[256];
      rtr_in_data <= stray_flit[255:0];
      stray_pending = 1'b0;
    end else if (up_view && in_credits > 0 && router_tx.size() > 0) begin
      flit = router_tx.pop_front();
      rtr_in_valid <= 1'b1;
      rtr_in_last <= flit[256];
      rtr_in_data <= flit[255:0];
      in_credits--;
      flits_sent++;
      if (burst_on) begin
        if (burst_first < 0) burst_first = cycle;
        burst_last = cycle;
        burst_flits++;
      end
    end
    if (up_view && !space_armed) begin
      router_space = 256;
      space_armed = 1'b1;
    end
    if (up_view && router_space > 0) begin
      if (credit_mode == 0 || (credit_mode == 2 && router_budget > 0) || (credit_mode == 3 && $urandom_range(255) < credit_chance)) begin
        rtr_out_credit <= 1'b1;
        router_space--;
        if (credit_mode == 2) router_budget--;
      end
    end
  end

  // Peer node: answers requests and cancels from the other side of the router

  typedef struct {
    longint due;
    logic [255:0] flit;
  } peer_item_t;

  peer_item_t peer_queue [$];
  bit peer_on = 1'b0;
  bit peer_hold = 1'b0;
  bit peer_dones = 1'b0;
  bit peer_answers_off = 1'b0;
  logic [3:0] peer_node = '0;
  logic [3:0] peer_refuse = '0;
  int peer_delay = 0;
  int peer_answers = 0;
  int peer_grants = 0;

  task automatic peer_take(input logic [255:0] first, input longint at);
    peer_item_t item;
    if (!peer_on) return;
    item.due = at + peer_delay;
    item.flit = first;
    item.flit[55:52] = peer_node;
    if (first[43:41] == KIND_REQUEST && !peer_answers_off) begin
      item.flit[43:41] = KIND_ANSWER;
      item.flit[44] = !peer_refuse[first[47:46]];
      peer_answers++;
      if (item.flit[44]) peer_grants++;
      peer_queue.push_back(item);
    end else if (first[43:41] == KIND_CANCEL && peer_dones) begin
      item.flit[43:41] = KIND_DONE;
      peer_queue.push_back(item);
    end
  endtask

  always @(posedge clk) begin
    while (peer_queue.size() > 0 && !peer_hold && peer_queue[0].due <= cycle + 1) begin
      router_tx.push_back({1'b1, peer_queue[0].flit});
      void'(peer_queue.pop_front());
    end
  end

  // Register ring master, on ring_clk

  typedef struct {
    int kind;
    logic [47:0] frame;
    logic [47:0] reply;
    logic [31:0] alternative;
    bit has_alternative;
  } ring_access_t;

  ring_access_t ring_queue [$];
  bit ring_busy = 1'b0;
  logic [47:0] ring_frames [$];
  logic [7:0] ring_bytes [$];
  bit ring_resetting = 1'b0;
  bit ring_aborted = 1'b0;
  int ring_accesses = 0;

  function automatic logic [47:0] make_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    return {data, address, header};
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bytes.delete();
    end else if (ring_bytes.size() > 0) begin
      ring_bytes.push_back(ring_out);
      if (ring_bytes.size() == 6) begin
        ring_frames.push_back({ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]});
        ring_bytes.delete();
      end
    end else if (ring_out !== 8'h00) begin
      if (ring_out[7] !== 1'b1) begin
        fail($sformatf("ring_out carries %02h outside a frame", ring_out));
      end else begin
        ring_bytes.push_back(ring_out);
      end
    end
  end

  // One ring cycle at the falling edge; a requested ring reset is applied here so that an access can follow in the first cycle after it.
  task automatic ring_tick();
    @(negedge ring_clk);
    if (ring_reset_request) begin
      ring_reset_request = 1'b0;
      ring_resetting = 1'b1;
      ring_aborted = 1'b1;
      ring_rst_n = 1'b0;
      ring_in = 8'h00;
      repeat (ring_reset_length) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_resetting = 1'b0;
    end
  endtask

  initial begin : ring_master
    ring_access_t access;
    int waited;
    logic [47:0] got;
    ring_tick();
    forever begin
      if (ring_queue.size() > 0 && ring_rst_n && !ring_reset_request) begin
        access = ring_queue.pop_front();
        ring_busy = 1'b1;
        ring_aborted = 1'b0;
        ring_frames.delete();
        for (int b = 0; b < 6 && !ring_aborted; b++) begin
          ring_in = access.frame[8*b +: 8];
          ring_tick();
        end
        waited = 0;
        while (!ring_aborted && ring_frames.size() == 0 && waited < 400) begin
          ring_in = 8'h00;
          ring_tick();
          waited++;
        end
        if (ring_frames.size() > 0) begin
          got = ring_frames.pop_front();
          if (verbose) $display("ring reply at cycle %0d: %012h", cycle, got);
          if (got != access.reply && !(access.has_alternative && got == {access.alternative, access.reply[15:0]})) begin
            fail($sformatf("ring frame %012h: received %012h, expected %012h%s", access.frame, got, access.reply, access.has_alternative ? $sformatf(" or data %08h", access.alternative) : ""));
          end
        end else if (!ring_aborted) begin
          fail($sformatf("ring frame %012h: no reply", access.frame));
        end
        ring_accesses++;
        ring_busy = 1'b0;
      end else begin
        ring_in = 8'h00;
        ring_tick();
      end
    end
  end

  task automatic ring_enqueue(input int kind, input logic [7:0] address, input logic [31:0] data, input logic [31:0] reply_data, input bit has_alternative, input logic [31:0] alternative);
    ring_access_t access;
    logic [7:0] header;
    header = (kind == 1) ? 8'hC0 : 8'h80;
    access.kind = kind;
    access.frame = make_frame(header, address, data);
    access.reply = make_frame(header | 8'h20, address, reply_data);
    access.has_alternative = has_alternative;
    access.alternative = alternative;
    ring_queue.push_back(access);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_enqueue(1, address, data, data, 1'b0, 0);
  endtask

  task automatic ring_read(input logic [7:0] address, input logic [31:0] value);
    ring_enqueue(0, address, 0, value, 1'b0, 0);
  endtask

  // Returns on a falling edge, so that the next input change is never made at a
  // rising edge, where the design may or may not see it
  task automatic ring_wait();
    while (ring_queue.size() > 0 || ring_busy) @(posedge clk);
    @(negedge clk);
  endtask

  // Integrator input

  task automatic send_beat(input logic [511:0] data, input int gap);
    int waited;
    for (int g = 0; g < gap && !abort; g++) @(negedge clk);
    if (abort) return;
    int_in_valid = 1'b1;
    int_in_data = data;
    // Ready is sampled a quarter period before the edge that takes the beat
    waited = 0;
    forever begin
      bit accepted;
      #(period_ns / 4.0);
      accepted = (int_in_ready === 1'b1);
      @(posedge clk);
      if (accepted || abort) break;
      @(negedge clk);
      waited++;
      if (waited > 30000) begin
        fail("beat on int_in_ not taken within 30000 cycles");
        report_missing(65535);
        finish_run();
      end
    end
    if (verbose && !abort) $display("beat accepted at cycle %0d: %032h", cycle, data[127:0]);
    @(negedge clk);
    int_in_valid = 1'b0;
  endtask

  // Waits

  function automatic int pending_upto(input int group, input bit with_router);
    int total;
    total = 0;
    foreach (pending_by_group[g]) begin
      if (g <= group) total += pending_by_group[g];
    end
    if (with_router) begin
      foreach (flits_pending_by_group[g]) begin
        if (g <= group) total += flits_pending_by_group[g];
      end
    end
    return total;
  endfunction

  task automatic barrier(input int group, input bit with_router);
    longint start;
    start = cycle;
    while (pending_upto(group, with_router) > 0 && !abort) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        fail($sformatf("barrier %0d: %0d results or packets still missing after 30000 cycles", group, pending_upto(group, with_router)));
        report_missing(group);
        finish_run();
      end
    end
    if (verbose) $display("barrier %0d passed at cycle %0d", group, cycle);
    @(negedge clk);
  endtask

  task automatic report_missing(input int group);
    int shown;
    shown = 0;
    for (int i = 0; i < exp_count; i++) begin
      if (!exp_done[i] && int'(expected[i][255:240]) <= group && shown < 10) begin
        $display("  missing: kind %0d tag %03h %s", expected[i][236:235], expected[i][234:224], describe(expected[i][223:0]));
        shown++;
      end
    end
  endtask

  // Nothing leaves at a reset's first edge, so every result and packet of the
  // groups before the reset that had not left by then is lost with it.
  task automatic drop_outstanding(input int group);
    int dropped;
    dropped = 0;
    if (verbose) $display("resume: %0d results outstanding before group %0d, %0d atoms", pending_upto(group - 1, 1'b1), group, exp_index_by_id.num());
    foreach (exp_index_by_id[id]) begin
      while (exp_index_by_id[id].size() > 0 && int'(expected[exp_index_by_id[id][0]][255:240]) < group) begin
        void'(exp_index_by_id[id].pop_front());
        dropped++;
      end
    end
    foreach (pending_by_group[g]) begin
      if (g < group) pending_by_group[g] = 0;
    end
    foreach (flits_pending_by_group[g]) begin
      if (g < group) flits_pending_by_group[g] = 0;
    end
    for (int p = 0; p < packet_count; p++) begin
      if (int'(flits_expected[packet_start[p]][287:272]) < group) packet_done[p] = 1'b1;
    end
    if (verbose) $display("resume at cycle %0d: %0d expected results dropped", cycle, dropped);
  endtask

  // Reset sweeps over one ring access

  task automatic sweep_point(input int kind, input int access, input int offset);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [511:0] beat;
    old_value = 32'h0000_1111;
    new_value = 32'h0000_2222 + offset;
    ring_write(REG_TOL, old_value);
    ring_wait();
    repeat ($urandom_range(9)) @(negedge clk);

    // the swept access
    if (access == 0) begin
      ring_enqueue(1, REG_TOL, new_value, new_value, 1'b0, 0);
    end else begin
      if (kind == 0) ring_enqueue(0, REG_TOL, 0, old_value, 1'b1, 0);
      else if (kind == 1) ring_enqueue(0, REG_TOL, 0, old_value, 1'b0, 0);
      else ring_enqueue(0, REG_TOL, 0, old_value, 1'b1, 0);
    end
    wait (ring_busy);

    // the reset, offset from the first byte of the frame
    if (kind == 0) begin
      repeat (offset) @(posedge clk);
      core_reset(16, 1'b0);
    end else if (kind == 1) begin
      repeat (offset) @(posedge ring_clk);
      ring_reset_length = 4;
      ring_reset_request = 1'b1;
      if (access == 0) ring_enqueue(0, REG_TOL, 0, old_value, 1'b1, new_value);
      else ring_read(REG_TOL, old_value);
    end else begin
      repeat (offset) @(posedge ring_clk);
      core_reset(16, 1'b1);
      if (access == 0) ring_enqueue(0, REG_TOL, 0, 0, 1'b1, new_value);
      else ring_read(REG_TOL, 0);
    end

    // a beat of pass-on atoms in the first cycle after a core reset
    if (kind != 1) begin
      abort = 1'b0;
      for (int i = 0; i < 4; i++) begin
        beat[128*i +: 128] = {8'h01, 24'(32'hE00000 + 4 * offset + i + 1024 * kind + 2048 * access), 32'($urandom), 32'($urandom), 32'($urandom)};
        expect_dynamic(beat[128*i +: 128], {2'd0, 9'(i)});
      end
      send_beat(beat, 0);
    end
    ring_wait();

    // outcome
    if (kind == 0) begin
      if (access == 0) ring_enqueue(0, REG_TOL, 0, 0, 1'b1, new_value);
      else ring_read(REG_TOL, 0);
      ring_read(REG_CAP, 8);
    end else if (kind == 1) begin
      if (access == 0) ring_enqueue(0, REG_TOL, 0, old_value, 1'b1, new_value);
    end else begin
      if (access == 0) ring_enqueue(0, REG_TOL, 0, 0, 1'b1, new_value);
      ring_read(REG_CAP, 8);
    end
    ring_wait();
    barrier(65535, 1'b0);
  endtask

  task automatic reset_sweep(input int kind, input int access);
    int points;
    int start_errors;
    string which;
    string what;
    start_errors = errors;
    // A ring access spans about 20 ring cycles, so the core sweep covers 230 core cycles.
    points = (kind == 0) ? 230 : 24;
    for (int offset = 0; offset < points; offset += (kind == 0 ? sweep_step : 1)) begin
      sweep_point(kind, access, offset);
    end
    which = (kind == 0) ? "core" : ((kind == 1) ? "ring" : "core and ring");
    what = (access == 0) ? "write" : "read";
    $display("reset sweep: %s reset over a ring %s, %0d points, %0d errors", which, what, kind == 0 ? (points + sweep_step - 1) / sweep_step : points, errors - start_errors);
  endtask

  // Core reset while the ring side takes a read value

  // A read of ID, with rst_n low for 16 cycles from delay core cycles after
  // the clk side raises its acknowledge. The request rises at the sixth ring
  // edge after the one that takes the frame's header, and the acknowledge at
  // the fourth clk edge after that (two synchronizer stages, the take and the
  // access). The phase is that of the reset's first edge within the ring
  // period, in whole nanoseconds.
  int read_reset_phases [10];

  task automatic read_reset_point(input int delay, input logic [31:0] id_value);
    realtime request_edge;
    realtime first_edge;
    repeat ($urandom_range(9)) @(negedge clk);
    ring_read(REG_ID, id_value);
    do @(posedge ring_clk); while (ring_in !== 8'h80);
    repeat (6) @(posedge ring_clk);
    request_edge = $realtime;
    repeat (4 + delay - 1) @(posedge clk);
    first_edge = $realtime + period_ns;
    read_reset_phases[int'($floor(first_edge - request_edge)) % 10]++;
    core_reset(16, 1'b0);
    abort = 1'b0;
    ring_wait();

    // the handshake is idle again and the registers are at their reset values
    ring_read(REG_CAP, 8);
    ring_wait();
  endtask

  task automatic read_reset_sweep(input int first_delay, input int last_delay, input int repeats, input logic [31:0] id_value);
    int start_errors;
    int phases;
    start_errors = errors;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      for (int r = 0; r < repeats; r++) begin
        read_reset_point(delay, id_value);
      end
    end
    phases = 0;
    foreach (read_reset_phases[p]) begin
      if (read_reset_phases[p] > 0) phases++;
    end
    $display("reset sweep: core reset %0d to %0d cycles after the acknowledge of a ring read of ID, %0d points at %0d of 10 ring phases, %0d errors",
             first_delay, last_delay, (last_delay - first_delay + 1) * repeats, phases, errors - start_errors);
    if (phases < 5) fail($sformatf("the reset met only %0d of 10 ring phases", phases));
  endtask

  task automatic expect_dynamic(input logic [127:0] record, input logic [10:0] tag);
    expected[exp_count] = {16'd0, 16'd0, 16'hFFFE, 1'b0, 1'b0, 1'b0, 2'd0, tag, 96'd0, record};
    exp_done[exp_count] = 1'b0;
    exp_index_by_id[int'(record[119:96])].push_back(exp_count);
    pending_by_group[16'hFFFE]++;
    exp_count++;
  endtask

  // End of run

  task automatic finish_run();
    int missing;
    int missing_packets;
    finished = 1'b1;
    missing = 0;
    missing_packets = 0;
    if (check_mode != 0) begin
      for (int i = 0; i < exp_count; i++) begin
        if (!exp_done[i] && pending_by_group[int'(expected[i][255:240])] > 0) missing++;
      end
      for (int p = 0; p < packet_count; p++) begin
        if (!packet_done[p] && !flits_expected[packet_start[p]][259]) missing_packets++;
      end
    end
    if (missing > 0) fail($sformatf("%0d expected results never arrived", missing));
    if (missing_packets > 0) fail($sformatf("%0d expected packets never left on rtr_out_", missing_packets));
    $display("run %s: %0d cycles, %0d results, %0d flits in, %0d flits out, %0d ring accesses, %0d force beats checked, %0d answers from the peer (%0d grants)", test_name, cycle, results_received, flits_sent, flits_received, ring_accesses, force_checked, peer_answers, peer_grants);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // Stimulus player

  function automatic string case_file(input string name);
    return $sformatf("tests/cases/%s/%s", test_name, name);
  endfunction

  task automatic load_cases();
    for (int i = 0; i < EXP_DEPTH; i++) expected[i] = {16'hFFFF, 272'd0};
    for (int i = 0; i < FLIT_DEPTH; i++) flits_expected[i] = {16'hFFFF, 272'd0};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    $readmemh(case_file("stim.hex"), stim);
    $readmemh(case_file("expected.hex"), expected);
    $readmemh(case_file("flits.hex"), flits_expected);
    while (exp_count < EXP_DEPTH && expected[exp_count][255:240] != 16'hFFFF) begin
      exp_index_by_id[int'(expected[exp_count][119:96])].push_back(exp_count);
      exp_done[exp_count] = 1'b0;
      if (!pending_by_group.exists(int'(expected[exp_count][255:240]))) pending_by_group[int'(expected[exp_count][255:240])] = 0;
      pending_by_group[int'(expected[exp_count][255:240])]++;
      exp_count++;
    end
    while (flit_count < FLIT_DEPTH && flits_expected[flit_count][287:272] != 16'hFFFF) begin
      flit_count++;
    end
    for (int f = 0; f < flit_count; f++) begin
      if (flits_expected[f][258]) begin
        packet_start[packet_count] = f;
        packet_length[packet_count] = 0;
        packet_done[packet_count] = 1'b0;
        packet_cycle[packet_count] = -1;
        packet_count++;
      end
      if (packet_count > 0) packet_length[packet_count - 1]++;
    end
    // Optional packets are checked if they come, and not waited for
    for (int p = 0; p < packet_count; p++) begin
      if (!flits_pending_by_group.exists(int'(flits_expected[packet_start[p]][287:272]))) flits_pending_by_group[int'(flits_expected[packet_start[p]][287:272])] = 0;
      if (!flits_expected[packet_start[p]][259]) flits_pending_by_group[int'(flits_expected[packet_start[p]][287:272])]++;
    end
    $display("run %s: %0d expected results, %0d expected packets in %0d flits", test_name, exp_count, packet_count, flit_count);
  endtask

  task automatic throughput(input int first_step, input int last_step, input string name);
    int clusters;
    longint span;
    clusters = 0;
    for (int s = first_step; s <= last_step; s++) begin
      if (step_clusters.exists(s)) clusters += step_clusters[s];
    end
    // Counted from the first result of the first step to the first result of the step after the last, so both ends sit at the same point of a step.
    if (!step_first.exists(first_step) || !step_first.exists(last_step + 1)) begin
      fail("throughput: steps missing");
      return;
    end
    span = step_first[last_step + 1] - step_first[first_step];
    $display("steady state: %0d clusters in %0d cycles (steps %0d to %0d)", clusters, span, first_step, last_step);
    if (name == "") begin
      $display("FIGURE clusters_per_kcycle %0d", (longint'(clusters) * 1000) / span);
    end else begin
      $display("FIGURE %s %0d", name, (longint'(clusters) * 1000) / span);
    end
  endtask

  task automatic await_packet(input int index, input int limit);
    longint start;
    start = cycle;
    while (!packet_done[index] && !abort) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("packet %0d (kind %0d, group %0d) did not leave on rtr_out_ within %0d cycles", index, flits_expected[packet_start[index]][43:41], flits_expected[packet_start[index]][287:272], limit));
        report_missing(65535);
        finish_run();
      end
    end
    @(negedge clk);
  endtask

  task automatic delay_core_reset(input int delay, input int length, input bit with_ring);
    repeat (delay) @(negedge clk);
    core_reset(length, with_ring);
    reset_scheduled = 1'b0;
  endtask

  task automatic delay_ring_reset(input int delay, input int length);
    repeat (delay) @(negedge clk);
    ring_reset_length = length;
    ring_reset_request = 1'b1;
  endtask

  initial begin : player
    logic [575:0] word;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [511:0] data;
    int pc;
    load_cases();

    // both resets at power-up, longer than their minimum
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);

    pc = 0;
    forever begin
      word = stim[pc];
      op = word[575:568];
      a = word[567:544];
      b = word[543:512];
      data = word[511:0];
      pc++;
      if (abort && op != OP_RESUME) begin
        if (op == OP_END) begin
          fail("stimulus ended inside a core reset");
          finish_run();
        end
        continue;
      end
      case (op)
        OP_END: begin
          ring_wait();
          repeat (50) @(posedge clk);
          finish_run();
        end
        OP_BEAT: send_beat(data, int'(a));
        OP_RING_WRITE: ring_write(a[7:0], b);
        OP_RING_READ: ring_enqueue(0, a[7:0], data[63:32], b, a[8], data[31:0]);
        OP_RING_SYNC: ring_wait();
        OP_RING_FRAME: begin
          ring_access_t access;
          access.kind = 2;
          access.frame = data[47:0];
          access.reply = data[95:48];
          access.has_alternative = 1'b0;
          access.alternative = 0;
          ring_queue.push_back(access);
          ring_wait();
        end
        OP_BARRIER: barrier(int'(a[15:0]), !a[16]);
        OP_IDLE: begin
          for (int i = 0; i < int'(a) && !abort; i++) @(negedge clk);
        end
        OP_ROUTER_FLIT: router_tx.push_back({a[0], data[255:0]});
        OP_READY_MODE: begin
          if (a == 2) begin
            stall_left = int'(b);
            ready_mode = 0;
          end else begin
            ready_mode = int'(a);
            ready_chance = int'(b);
          end
        end
        OP_CORE_RESET: begin
          if (b[15:0] == 0) begin
            core_reset(int'(a), b[16]);
          end else begin
            reset_scheduled = 1'b1;
            fork
              automatic int delay = int'(b[15:0]);
              automatic int length = int'(a);
              automatic bit with_ring = b[16];
              delay_core_reset(delay, length, with_ring);
            join_none
          end
        end
        OP_RING_RESET: begin
          fork
            automatic int delay = int'(b);
            automatic int length = int'(a);
            delay_ring_reset(delay, length);
          join_none
        end
        OP_RESUME: begin
          wait (!reset_scheduled && reset_done);
          abort = 1'b0;
          drop_outstanding(int'(a));
          @(negedge clk);
        end
        OP_LINK: begin
          rtr_in_up = a[0];
          if (b[0]) begin
            stray_flit = {1'b1, data[255:0]};
            stray_pending = 1'b1;
          end
          @(negedge clk);
        end
        OP_ROUTER_CREDITS: begin
          if (a == 2) begin
            router_budget += int'(b);
          end else begin
            credit_chance = int'(b);
          end
          credit_mode = int'(a);
        end
        OP_CHECK: check_mode = int'(a);
        OP_RESET_SWEEP: reset_sweep(int'(a), int'(b));
        OP_READ_RESET_SWEEP: read_reset_sweep(int'(a[7:0]), int'(a[15:8]), int'(a[23:16]), b);
        OP_THROUGHPUT: throughput(int'(a[15:0]), int'(b), a[16] ? "rehome_clusters_per_kcycle" : "");
        OP_AWAIT_PACKET: await_packet(int'(a), int'(b));
        OP_FLIT_AFTER: begin
          // the flit reaches rtr_in_ a fixed number of cycles after the packet that it answers left rtr_out_
          await_packet(int'(a[15:0]), 20000);
          while (cycle + 1 < packet_cycle[int'(a[15:0])] + longint'(b) && !abort) @(posedge clk);
          router_tx.push_back({a[16], data[255:0]});
          @(negedge clk);
        end
        OP_PEER: begin
          peer_node = a[3:0];
          peer_on = a[4];
          peer_hold = a[5];
          peer_dones = a[6];
          peer_answers_off = a[7];
          peer_refuse = a[11:8];
          peer_delay = int'(b);
        end
        OP_EITHER: begin
          if (a == 24'hFFFFFF) begin
            // a sweep across a boundary must show both outcomes
            $display("races: outcome 1 in %0d, outcome 2 in %0d", race_outcomes[0], race_outcomes[1]);
            if (race_outcomes[0] == 0 || race_outcomes[1] == 0) fail("the sweep did not reach both outcomes of the race");
          end else begin
            either_a = int'(a);
            either_b = int'(b);
          end
        end
        OP_PEER_RELEASE: begin
          peer_hold = 1'b0;
          for (int i = 0; i < peer_queue.size(); i++) peer_queue[i].due = cycle;
          @(negedge clk);
        end
        OP_BURST: begin
          if (a[0]) begin
            burst_on = 1'b1;
            burst_first = -1;
            burst_flits = 0;
            burst_credits = 0;
          end else begin
            burst_on = 1'b0;
            $display("router burst: %0d flits sent in %0d cycles, %0d credits back by cycle %0d (%0d cycles after the first flit)", burst_flits, burst_last - burst_first + 1, burst_credits, burst_credit_last, burst_credit_last - burst_first);
          end
        end
        OP_ROUTER_WAIT: begin
          longint start;
          start = cycle;
          while (router_tx.size() > 0 && !abort) begin
            @(negedge clk);
            if (cycle - start > 30000) begin
              fail($sformatf("%0d flits for rtr_in_ still waiting for credits after 30000 cycles", router_tx.size()));
              finish_run();
            end
          end
        end
        OP_EXPECT_QUIET: begin
          quiet = int'(a);
          while (quiet > 0 && !abort) @(negedge clk);
        end
        default: begin
          fail($sformatf("unknown stimulus op %02h at %0d", op, pc - 1));
        end
      endcase
    end
  end

endmodule
