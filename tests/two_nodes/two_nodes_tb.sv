// Two nodes of the cluster atom buffer joined through a router model, each with its own integrator
`timescale 1ns / 1ps

module two_nodes_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXP_DEPTH = 131072;
  localparam int FLIT_DEPTH = 1024;
  localparam int ERRORS_SHOWN = 40;
  localparam int BARRIER_LIMIT = 40000;
  // The router forwards whole packets, so it stalls with room for less than a move
  localparam int ROUTER_ROOM = 4;

  // Stimulus opcodes, as written by the generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_RING_WRITE = 8'h02;
  localparam logic [7:0] OP_RING_READ = 8'h03;
  localparam logic [7:0] OP_RING_SYNC = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_BARRIER = 8'h06;
  localparam logic [7:0] OP_STEP_BEGIN = 8'h07;
  localparam logic [7:0] OP_STEP_END = 8'h08;
  localparam logic [7:0] OP_CORE_RESET = 8'h09;
  localparam logic [7:0] OP_HOLD = 8'h0A;
  localparam logic [7:0] OP_AWAIT_PACKET = 8'h0B;
  localparam logic [7:0] OP_ROUTER = 8'h0C;
  localparam logic [7:0] OP_ROUTE = 8'h0D;
  localparam logic [7:0] OP_INTEGRATOR_WAIT = 8'h0E;
  localparam logic [7:0] OP_ROUTER_QUIET = 8'h0F;
  localparam logic [7:0] OP_OUTPUT_HOLD = 8'h10;

  // Packet kinds on the router links
  localparam int KIND_MOVE = 0;
  localparam int KIND_REQUEST = 1;
  localparam int KIND_ANSWER = 2;
  localparam int KIND_CANCEL = 3;
  localparam int KIND_DONE = 4;

  // Result kinds
  localparam int RESULT_HOME = 0;
  localparam int RESULT_MOVED = 1;
  localparam int RESULT_DEPARTED = 2;
  localparam int RESULT_ARRIVED = 3;

  localparam logic [7:0] REG_CTRL = 8'h01;

  // Ports of both nodes

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_link [3];

  logic         rst_n [2];
  logic         int_in_valid [2];
  logic [511:0] int_in_data [2];
  logic         int_in_ready [2];
  logic         int_out_valid [2];
  logic [511:0] int_out_data [2];
  logic         int_out_ready [2];
  logic         rtr_in_valid [2];
  logic         rtr_in_last [2];
  logic [255:0] rtr_in_data [2];
  logic         rtr_in_credit [2];
  logic         rtr_out_valid [2];
  logic         rtr_out_last [2];
  logic [255:0] rtr_out_data [2];
  logic         rtr_out_credit [2];
  logic         rtr_out_up [2];
  logic         router_up [2];
  logic         force_out_valid [2];
  logic [511:0] force_out_data [2];
  logic [39:0]  scan_out [2];

  initial begin
    for (int n = 0; n < 2; n++) begin
      rst_n[n] = 1'b0;
      int_in_valid[n] = 1'b0;
      int_in_data[n] = '0;
      int_out_ready[n] = 1'b0;
      rtr_in_valid[n] = 1'b0;
      rtr_in_last[n] = 1'b0;
      rtr_in_data[n] = '0;
      rtr_out_credit[n] = 1'b0;
      router_up[n] = 1'b1;
    end
  end

  // The ring runs from the master through node 0 and node 1 back to the master
  for (genvar n = 0; n < 2; n++) begin : node
    cab u_cab (
      .clk             (clk),
      .rst_n           (rst_n[n]),
      .int_in_valid    (int_in_valid[n]),
      .int_in_data     (int_in_data[n]),
      .int_in_ready    (int_in_ready[n]),
      .int_out_valid   (int_out_valid[n]),
      .int_out_data    (int_out_data[n]),
      .int_out_ready   (int_out_ready[n]),
      .rtr_in_valid    (rtr_in_valid[n]),
      .rtr_in_last     (rtr_in_last[n]),
      .rtr_in_data     (rtr_in_data[n]),
      .rtr_in_credit   (rtr_in_credit[n]),
      .rtr_in_up       (router_up[n]),
      .rtr_out_valid   (rtr_out_valid[n]),
      .rtr_out_last    (rtr_out_last[n]),
      .rtr_out_data    (rtr_out_data[n]),
      .rtr_out_credit  (rtr_out_credit[n]),
      .rtr_out_up      (rtr_out_up[n]),
      .force_in_valid  (1'b0),
      .force_in_data   (512'd0),
      .force_out_valid (force_out_valid[n]),
      .force_out_data  (force_out_data[n]),
      .ring_clk        (ring_clk),
      .ring_rst_n      (ring_rst_n),
      .ring_in         (ring_link[n]),
      .ring_out        (ring_link[n + 1]),
      .scan_en         (1'b0),
      .scan_in         (40'd0),
      .scan_out        (scan_out[n])
    );
  end

  // Run set-up

  string cases;
  int seed;
  longint max_cycles;
  bit verbose;
  bit scenario_free;
  bit reset_entry;
  bit scenario_cut;

  logic [575:0] stim [STIM_DEPTH];
  logic [287:0] expected [EXP_DEPTH];
  logic [287:0] flits_expected [FLIT_DEPTH];

  int errors = 0;
  longint cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Own generator, so that a seed gives the same run in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int in_256);
    return (random_word() & 8'hFF) < in_256;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/two_nodes/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
    verbose = $test$plusargs("verbose");
    scenario_free = $test$plusargs("scenario_free");
    reset_entry = $test$plusargs("reset_entry");
    scenario_cut = $test$plusargs("scenario_cut");
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
  end

  // Clocks

  initial begin
    #0.01;
    forever begin
      #0.476;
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
    if (cycle > max_cycles && !finished) begin
      fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Integrators: beats in home order on int_in_, results on int_out_

  typedef logic [511:0] beat_t;
  beat_t beat_queue [2][$];
  bit beat_taken [2] = '{1'b0, 1'b0};
  int gap_left [2] = '{0, 0};
  int beats_taken [2] = '{0, 0};
  int ready_chance = 200;
  bit output_hold [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      beat_taken[n] = 1'b0;
      if (int_in_valid[n] && int_in_ready[n] === 1'b1) begin
        if (!rst_n[n]) fail($sformatf("node %0d: beat taken on int_in_ while rst_n is asserted", n));
        beat_taken[n] = 1'b1;
        void'(beat_queue[n].pop_front());
        beats_taken[n]++;
      end
    end
  end

  // A beat stays on the port until it is taken; a short gap follows now and then
  always @(negedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (beat_taken[n] && chance(12)) gap_left[n] = random_range(1, 3);
      if (int_in_valid[n] && !beat_taken[n]) begin
        // held
      end else if (gap_left[n] > 0) begin
        gap_left[n]--;
        int_in_valid[n] <= 1'b0;
      end else if (beat_queue[n].size() > 0) begin
        int_in_valid[n] <= 1'b1;
        int_in_data[n] <= beat_queue[n][0];
      end else begin
        int_in_valid[n] <= 1'b0;
      end
      int_out_ready[n] <= chance(ready_chance) && !output_hold[n];
    end
  end

  // Core resets

  int epoch [2] = '{0, 0};
  int reset_cycles [2] = '{0, 0};
  int resets_done [2] = '{0, 0};
  bit reset_in_step [2] = '{1'b0, 1'b0};
  int beat_count [2] = '{0, 0};
  bit load_mode [2] = '{1'b0, 1'b0};
  int resets_with_grant_at_destination = 0;
  int resets_with_grant_at_source = 0;

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      reset_cycles[n] <= rst_n[n] ? 0 : reset_cycles[n] + 1;
      // Ports closed at every edge at which rst_n is low, the first (E0) included
      if (!rst_n[n]) begin
        if (int_in_ready[n] !== 1'b0) fail($sformatf("node %0d: int_in_ready high at edge E%0d of a core reset", n, reset_cycles[n]));
        if (int_out_valid[n] !== 1'b0) fail($sformatf("node %0d: int_out_valid high at edge E%0d of a core reset", n, reset_cycles[n]));
        if (rtr_out_up[n] !== 1'b0) fail($sformatf("node %0d: rtr_out_up high at edge E%0d of a core reset", n, reset_cycles[n]));
        if (rtr_in_credit[n] !== 1'b0) fail($sformatf("node %0d: rtr_in_credit high at edge E%0d of a core reset", n, reset_cycles[n]));
        if (rtr_out_valid[n] !== 1'b0) fail($sformatf("node %0d: rtr_out_valid high at edge E%0d of a core reset", n, reset_cycles[n]));
      end
      if (rst_n[n] && cycle > 40 && $isunknown({int_in_ready[n], int_out_valid[n], rtr_in_credit[n], rtr_out_valid[n], rtr_out_up[n]})) begin
        fail($sformatf("node %0d: control output unknown", n));
      end
    end
  end

  // Reset entry: the ports in the cycle before the first edge of each core
  // reset, which show whether the reset met a beat, a waiting result, the
  // link up and credits on their way all at once
  bit ready_before [2] = '{1'b0, 1'b0};
  bit taken_before [2] = '{1'b0, 1'b0};
  bit waiting_before [2] = '{1'b0, 1'b0};
  int up_for [2] = '{0, 0};
  bit credit_before [2] = '{1'b0, 1'b0};
  int entries = 0;
  int entries_in_traffic = 0;

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (!rst_n[n] && reset_cycles[n] == 0 && cycle > 2) begin
        bit beat;
        beat = int_in_valid[n] && ready_before[n] && !taken_before[n];
        entries++;
        if (beat && waiting_before[n] && up_for[n] > 0 && credit_before[n]) entries_in_traffic++;
        $display("reset entry: node %0d at cycle %0d: beat offered %0d, result waiting %0d, credit returned %0d in the cycle before, link up for %0d cycles",
                 n, cycle, beat, waiting_before[n], credit_before[n], up_for[n]);
      end
      ready_before[n] = (int_in_ready[n] === 1'b1);
      taken_before[n] = int_in_valid[n] && int_in_ready[n] === 1'b1;
      waiting_before[n] = (int_out_valid[n] === 1'b1) && !int_out_ready[n];
      up_for[n] = (rtr_out_up[n] === 1'b1) ? up_for[n] + 1 : 0;
      credit_before[n] = (rtr_in_credit[n] === 1'b1);
    end
  end

  // With a beat, the beat goes onto int_in_ in the cycle in which rst_n falls.
  task automatic core_reset(input int n, input int length, input bit with_beat, input logic [511:0] beat);
    @(negedge clk);
    rst_n[n] = 1'b0;
    if (with_beat) begin
      beat_queue[n].push_back(beat);
      int_in_valid[n] <= 1'b1;
      int_in_data[n] <= beat;
    end
    if (verbose) $display("core reset of node %0d at cycle %0d for %0d cycles", n, cycle, length);
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n[n] = 1'b1;
    resets_done[n]++;
  endtask

  // Expected results, by node and atom id

  int exp_count = 0;
  int exp_by_key [longint][$];
  bit exp_done [EXP_DEPTH];
  int pending_by_group [int];
  int results_received [2] = '{0, 0};
  int results_checked = 0;

  function automatic longint result_key(input int n, input logic [23:0] id);
    return (longint'(n) << 24) | longint'(id);
  endfunction

  function automatic string describe(input logic [223:0] value);
    return $sformatf("x %0d y %0d z %0d id %06h class %02h field %024h", $signed(value[31:0]), $signed(value[63:32]),
                     $signed(value[95:64]), value[119:96], value[127:120], value[223:128]);
  endfunction

  function automatic string place_name(input int n, input logic [10:0] tag);
    return $sformatf("node %0d slice %0d entry %0d", n, tag[10:9], tag[8:0]);
  endfunction

  // Ownership: where every atom lives, as the results tell the integrators

  typedef struct {
    int node;
    logic [10:0] tag;
  } place_t;

  typedef struct {
    int node;
    int kind;
    logic [10:0] tag;
    logic [223:0] value;
    int epoch;
  } got_t;

  place_t home [int];
  int place_owner [int];
  place_t sent [int];
  got_t got [int][$];
  bit in_step = 1'b0;
  int step_number = 0;
  int steps_checked = 0;
  int atoms_checked = 0;
  int atoms_adopted = 0;
  int atoms_retired = 0;
  int lost_with_source = 0;
  int lost_with_destination = 0;
  int moves_between [2] = '{0, 0};
  int crossing_steps = 0;

  function automatic int place_key(input int n, input logic [10:0] tag);
    return n * 2048 + int'(tag);
  endfunction

  function automatic void set_home(input int id, input int n, input logic [10:0] tag);
    home[id] = '{n, tag};
    place_owner[place_key(n, tag)] = id;
  endfunction

  function automatic void drop_home(input int id);
    int key;
    if (!home.exists(id)) return;
    key = place_key(home[id].node, home[id].tag);
    if (place_owner.exists(key) && place_owner[key] == id) place_owner.delete(key);
    home.delete(id);
  endfunction

  // A core reset takes every atom of the node with it; the integrator loads them again.
  function automatic void forget_node(input int n);
    int ids [$];
    epoch[n]++;
    beat_count[n] = 0;
    load_mode[n] = 1'b0;
    if (in_step) reset_in_step[n] = 1'b1;
    foreach (home[id]) begin
      if (home[id].node == n) ids.push_back(id);
    end
    foreach (ids[i]) drop_home(ids[i]);
    count_open_grants(n);
  endfunction

  function automatic void send_records(input int n, input logic [511:0] data);
    int slice_index;
    int base;
    slice_index = beat_count[n] % 4;
    base = 4 * (beat_count[n] / 4);
    beat_count[n] = (beat_count[n] + 1) % 512;
    for (int i = 0; i < 4; i++) begin
      logic [127:0] record;
      logic [10:0] tag;
      int id;
      int owner;
      record = data[128*i +: 128];
      tag = {2'(slice_index), 9'(base + i)};
      owner = place_owner.exists(place_key(n, tag)) ? place_owner[place_key(n, tag)] : -1;
      if (record[127:120] == 8'hFF) begin
        if (owner >= 0) begin
          drop_home(owner);
          atoms_retired++;
        end
        continue;
      end
      id = int'(record[119:96]);
      if (sent.exists(id)) begin
        fail($sformatf("atom %06h sent twice in step %0d (%s and %s)", id, step_number, place_name(sent[id].node, sent[id].tag), place_name(n, tag)));
        continue;
      end
      if (home.exists(id)) begin
        if (home[id].node != n || home[id].tag != tag) begin
          fail($sformatf("atom %06h sent to %s, but its results made its home %s", id, place_name(n, tag), place_name(home[id].node, home[id].tag)));
        end
      end else begin
        if (owner >= 0 && owner != id) begin
          fail($sformatf("atom %06h sent to %s, the home of atom %06h", id, place_name(n, tag), owner));
        end
        set_home(id, n, tag);
        atoms_adopted++;
      end
      sent[id] = '{n, tag};
    end
  endfunction

  function automatic void step_begin(input int number);
    in_step = 1'b1;
    step_number = number;
    sent.delete();
    got.delete();
    reset_in_step = '{1'b0, 1'b0};
  endfunction

  // Every atom sent in the step has exactly one home when the step ends
  function automatic void step_end();
    int departures [2];
    int other;
    departures = '{0, 0};
    foreach (sent[id]) begin
      got_t homes [$];
      got_t departs [$];
      place_t from;
      from = sent[id];
      other = 1 - from.node;
      atoms_checked++;
      if (got.exists(id)) begin
        got_t returns [$];
        returns = got[id];
        foreach (returns[r]) begin
          if (returns[r].kind == RESULT_DEPARTED) departs.push_back(returns[r]);
          else homes.push_back(returns[r]);
        end
      end
      if (departs.size() > 1) fail($sformatf("step %0d: atom %06h departed %0d times", step_number, id, departs.size()));
      if (departs.size() > 0 && (departs[0].node != from.node || departs[0].tag != from.tag)) begin
        fail($sformatf("step %0d: atom %06h sent to %s departed from %s", step_number, id, place_name(from.node, from.tag), place_name(departs[0].node, departs[0].tag)));
      end
      if (homes.size() > 1) begin
        fail($sformatf("step %0d: atom %06h came back %0d times", step_number, id, homes.size()));
      end else if (homes.size() == 0) begin
        if (departs.size() == 0 && reset_in_step[from.node]) begin
          lost_with_source++;
        end else if (departs.size() == 1 && reset_in_step[other]) begin
          lost_with_destination++;
          moves_between[from.node]++;
          departures[from.node]++;
        end else if (departs.size() == 0) begin
          fail($sformatf("step %0d: atom %06h sent to %s never came back", step_number, id, place_name(from.node, from.tag)));
        end else begin
          fail($sformatf("step %0d: atom %06h departed from %s and never arrived", step_number, id, place_name(from.node, from.tag)));
        end
        home.delete(id);
      end else begin
        got_t last;
        last = homes[0];
        case (last.kind)
          RESULT_HOME: begin
            if (last.node != from.node || last.tag != from.tag) fail($sformatf("step %0d: atom %06h sent to %s came home at %s", step_number, id, place_name(from.node, from.tag), place_name(last.node, last.tag)));
            if (departs.size() > 0) fail($sformatf("step %0d: atom %06h departed and came home", step_number, id));
          end
          RESULT_MOVED: begin
            if (last.node != from.node || last.tag == from.tag) fail($sformatf("step %0d: atom %06h sent to %s moved to %s", step_number, id, place_name(from.node, from.tag), place_name(last.node, last.tag)));
            if (departs.size() > 0) fail($sformatf("step %0d: atom %06h departed and moved", step_number, id));
          end
          default: begin
            if (last.node != other) fail($sformatf("step %0d: atom %06h sent to node %0d arrived at node %0d", step_number, id, from.node, last.node));
            if (departs.size() == 0) begin
              fail($sformatf("step %0d: atom %06h arrived at %s without departing", step_number, id, place_name(last.node, last.tag)));
            end else if (departs[0].value != last.value) begin
              fail($sformatf("step %0d: atom %06h arrived with %s\n  but departed with %s", step_number, id, describe(last.value), describe(departs[0].value)));
            end
            moves_between[from.node]++;
            departures[from.node]++;
          end
        endcase
        // A result taken before a reset of its node is gone with that reset
        if (last.epoch == epoch[last.node]) home[id] = '{last.node, last.tag};
        else home.delete(id);
      end
    end

    place_owner.delete();
    foreach (home[id]) begin
      int key;
      key = place_key(home[id].node, home[id].tag);
      if (place_owner.exists(key)) begin
        fail($sformatf("step %0d: %s is the home of atoms %06h and %06h", step_number, place_name(home[id].node, home[id].tag), place_owner[key], id));
      end else begin
        place_owner[key] = id;
      end
    end

    if (departures[0] > 0 && departures[1] > 0) crossing_steps++;
    steps_checked++;
    if (verbose) $display("step %0d checked at cycle %0d: %0d atoms, departures %0d and %0d", step_number, cycle, sent.num(), departures[0], departures[1]);
    in_step = 1'b0;
  endfunction

  task automatic take_result(input int n, input logic [223:0] value, input logic [10:0] tag, input logic [1:0] kind);
    int id;
    int index;
    logic [287:0] word;
    got_t entry;
    results_received[n]++;
    id = int'(value[119:96]);

    // ownership
    if (!in_step) begin
      fail($sformatf("node %0d: result outside a step: kind %0d %s %s", n, kind, place_name(n, tag), describe(value)));
    end else if (!sent.exists(id)) begin
      fail($sformatf("node %0d: result for atom %06h, which was not sent in step %0d", n, id, step_number));
    end else begin
      if (kind != RESULT_DEPARTED && got.exists(id)) begin
        got_t returns [$];
        returns = got[id];
        foreach (returns[r]) begin
          if (returns[r].kind != RESULT_DEPARTED) begin
            fail($sformatf("step %0d: atom %06h came back twice (%s kind %0d, then %s kind %0d)", step_number, id, place_name(returns[r].node, returns[r].tag), returns[r].kind, place_name(n, tag), kind));
          end
        end
      end
      entry = '{n, int'(kind), tag, value, epoch[n]};
      got[id].push_back(entry);
    end

    // reference model
    if (!exp_by_key.exists(result_key(n, 24'(id))) || exp_by_key[result_key(n, 24'(id))].size() == 0) begin
      fail($sformatf("node %0d: unexpected result: kind %0d %s %s", n, kind, place_name(n, tag), describe(value)));
      return;
    end
    index = exp_by_key[result_key(n, 24'(id))].pop_front();
    word = expected[index];
    exp_done[index] = 1'b1;
    if (!word[238]) pending_by_group[int'(word[255:240])]--;
    results_checked++;
    if (int'(word[271:256]) != step_number) begin
      fail($sformatf("node %0d: atom %06h: result of step %0d came in step %0d", n, id, word[271:256], step_number));
    end
    if (word[236:235] != kind) begin
      fail($sformatf("node %0d: atom %06h: kind %0d, expected %0d", n, id, kind, word[236:235]));
    end
    if (word[234:224] != tag) begin
      fail($sformatf("node %0d: atom %06h: tag at %s, expected %s", n, id, place_name(n, tag), place_name(n, word[234:224])));
    end
    if (word[223:0] != value) begin
      fail($sformatf("node %0d: atom %06h: received %s\n  expected %s", n, id, describe(value), describe(word[223:0])));
    end
  endtask

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      logic [31:0] side_0;
      logic [31:0] side_1;
      if (int_out_valid[n] === 1'b1 && int_out_ready[n]) begin
        side_0 = int_out_data[n][479:448];
        side_1 = int_out_data[n][511:480];
        if (side_0[31:14] != 0 || side_1[31:14] != 0) fail($sformatf("node %0d: int_out_ sideband bits above the kind are not zero", n));
        if (side_1[0] && !side_0[0]) fail($sformatf("node %0d: int_out_ result 1 valid without result 0", n));
        if (!side_0[0] && (int_out_data[n][223:0] != 0 || side_0 != 0)) fail($sformatf("node %0d: invalid result 0 is not zero", n));
        if (!side_1[0] && (int_out_data[n][447:224] != 0 || side_1 != 0)) fail($sformatf("node %0d: invalid result 1 is not zero", n));
        if (side_0[0]) take_result(n, int_out_data[n][223:0], side_0[11:1], side_0[13:12]);
        if (side_1[0]) take_result(n, int_out_data[n][447:224], side_1[11:1], side_1[13:12]);
      end
    end
  end

  // Router: whole packets from one node to the other, in order, after a delay and under credits both ways

  typedef struct {
    longint due;
    int source;
    bit last;
    logic [255:0] flit;
  } routed_t;

  routed_t to_node [2][$];
  longint last_due [2] = '{0, 0};
  logic [255:0] rx_flits [2][$];
  int out_balance [2] = '{0, 0};
  int router_held [2] = '{0, 0};
  int in_credits [2] = '{0, 0};
  // A held node gets no flits, so that its loads of a step can go ahead of a request
  bit hold [2] = '{1'b0, 1'b0};
  bit link_was_up [2] = '{1'b0, 1'b0};
  bit powered = 1'b0;
  int delay_low = 4;
  int delay_high = 40;
  int credit_chance = 160;
  int node_number [2] = '{-1, -1};
  logic signed [31:0] region [2][6];
  int packets_by_kind [2][8];
  int refusals = 0;
  int grants = 0;
  int flits_routed = 0;
  int link_drops = 0;

  // Link cuts: the router keeps the flits of a packet that it has started to send
  // until the last one has been taken, and sends the packet whole again after a drop
  routed_t sending [2];
  bit sending_valid [2] = '{1'b0, 1'b0};
  routed_t kept [2][$];
  longint last_in_flit [2] = '{0, 0};
  int down_cycles [2] = '{0, 0};
  int window_flits = 0;
  int packets_resent = 0;
  int source_cuts = 0;
  int destination_cuts = 0;
  int cuts_skipped = 0;
  bit cut_done [string];

  // Expected packets, matched by source, kind and atom 0's id
  int flit_count = 0;
  int packet_count = 0;
  int packet_start [FLIT_DEPTH];
  int packet_length [FLIT_DEPTH];
  bit packet_done [FLIT_DEPTH];

  // Grants seen on their way, by requester node, slice, tag and atom 0 id
  int open_grants [longint];

  function automatic longint request_key(input logic [255:0] first, input logic [23:0] atom);
    return (longint'(first[51:45]) << 24) | longint'(atom);
  endfunction

  function automatic int number_to_node(input int number);
    for (int n = 0; n < 2; n++) begin
      if (node_number[n] == number) return n;
    end
    return -1;
  endfunction

  function automatic void count_open_grants(input int n);
    bit at_destination;
    bit at_source;
    at_destination = 1'b0;
    at_source = 1'b0;
    foreach (open_grants[key]) begin
      if (number_to_node(int'(key >> 27) & 15) == n) at_source = 1'b1;
      if (open_grants[key] == n) at_destination = 1'b1;
    end
    if (at_destination) resets_with_grant_at_destination++;
    if (at_source) resets_with_grant_at_source++;
  endfunction

  function automatic logic [23:0] packet_atom(input logic [255:0] first, input logic [255:0] second);
    return (first[43:41] == KIND_MOVE) ? second[119:96] : first[183:160];
  endfunction

  function automatic int packet_flits(input logic [255:0] first);
    return (first[43:41] == KIND_MOVE) ? 3 : 1;
  endfunction

  function automatic int route(input int source, input logic [255:0] first, input logic [255:0] second);
    logic [127:0] record;
    logic signed [31:0] x;
    logic signed [31:0] y;
    int found;
    found = -1;
    if (first[43:41] == KIND_ANSWER || first[43:41] == KIND_DONE) begin
      found = number_to_node(int'(first[51:48]));
    end else begin
      record = (first[43:41] == KIND_MOVE) ? second[127:0] : first[191:64];
      x = record[31:0];
      y = record[63:32];
      for (int n = 0; n < 2; n++) begin
        if (x >= region[n][0] && x < region[n][2] && y >= region[n][3] && y < region[n][5]) found = n;
      end
    end
    return found;
  endfunction

  function automatic void check_packet(input int source, input logic [255:0] flits [$]);
    int found;
    int kind;
    logic [23:0] atom;
    logic [255:0] first;
    kind = int'(flits[0][43:41]);
    atom = packet_atom(flits[0], flits.size() > 1 ? flits[1] : '0);
    found = -1;
    for (int p = 0; p < packet_count && found < 0; p++) begin
      first = flits_expected[packet_start[p]][255:0];
      if (!packet_done[p] && int'(flits_expected[packet_start[p]][257]) == source && int'(first[43:41]) == kind &&
          packet_atom(first, flits_expected[packet_start[p] + 1][255:0]) == atom) begin
        found = p;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected packet from node %0d (kind %0d, atom 0 id %06h): %064h", source, kind, atom, flits[0]));
      return;
    end
    packet_done[found] = 1'b1;
    pending_by_group[int'(flits_expected[packet_start[found]][287:272])]--;
    for (int f = 0; f < packet_length[found]; f++) begin
      if (flits_expected[packet_start[found] + f][255:0] != flits[f]) begin
        fail($sformatf("packet %0d from node %0d (kind %0d) flit %0d: received %064h\n  expected %064h", found, source, kind, f, flits[f], flits_expected[packet_start[found] + f][255:0]));
      end
    end
    if (verbose) $display("packet %0d from node %0d (kind %0d, atom %06h) at cycle %0d", found, source, kind, atom, cycle);
  endfunction

  function automatic void take_packet(input int source);
    int destination;
    int kind;
    logic [255:0] flits [$];
    routed_t item;
    flits = rx_flits[source];
    kind = int'(flits[0][43:41]);
    packets_by_kind[source][kind]++;
    check_packet(source, flits);

    if (kind == KIND_ANSWER) begin
      if (flits[0][44]) begin
        grants++;
        open_grants[request_key(flits[0], packet_atom(flits[0], '0))] = source;
      end else begin
        refusals++;
      end
    end
    if (kind == KIND_MOVE || kind == KIND_CANCEL) begin
      void'(open_grants.delete(request_key(flits[0], packet_atom(flits[0], flits.size() > 1 ? flits[1] : '0))));
    end

    destination = route(source, flits[0], flits.size() > 1 ? flits[1] : '0);
    if (destination < 0) begin
      fail($sformatf("router: packet of kind %0d from node %0d has no destination", kind, source));
      router_held[source] -= flits.size();
      return;
    end
    if (destination == source) begin
      fail($sformatf("router: packet of kind %0d from node %0d is routed back to it", kind, source));
      router_held[source] -= flits.size();
      return;
    end
    item.due = cycle + random_range(delay_low, delay_high);
    if (item.due < last_due[destination]) item.due = last_due[destination];
    last_due[destination] = item.due;
    item.source = source;
    foreach (flits[f]) begin
      item.last = (f == flits.size() - 1);
      item.flit = flits[f];
      to_node[destination].push_back(item);
    end
  endfunction

  // rtr_in_up of node n low for three cycles, from now
  task automatic cut_link(input int n);
    router_up[n] = 1'b0;
    repeat (3) @(negedge clk);
    router_up[n] = 1'b1;
  endtask

  // A cut must lose nothing but the moves on the node's link, which are sent again.
  // The drain drops one-flit packets, so none may be in the node's inbound buffer or
  // on their way into it, and a down link refuses a router request at once, so no
  // requester of the node may be near its decision: none holds a copy or is taking
  // one, no crossbar input holds one, and none left a slice in the last 16 cycles.
  longint last_copy [2] = '{-1000, -1000};
  longint gap_before_move [2] = '{0, 0};

  function automatic bit copy_out(input int n);
    logic [3:0] valid;
    logic [1023:0] data;
    valid = (n == 0) ? node[0].u_cab.up_valid : node[1].u_cab.up_valid;
    data = (n == 0) ? node[0].u_cab.up_data : node[1].u_cab.up_data;
    for (int s = 0; s < 4; s++) begin
      if (valid[s] && data[256*s + 51]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (copy_out(n)) last_copy[n] = cycle;
    end
  end

  function automatic bit copy_near_request(input int n);
    for (int s = 0; s < 4; s++) begin
      if (n == 0) begin
        if (node[0].u_cab.u_rehome.u_reservation.state[s] == 3'd1) return 1'b1;
        if (node[0].u_cab.u_rehome.u_reservation.copy_position[s] != 2'd0) return 1'b1;
        if (node[0].u_cab.u_rehome.u_crossbar.head_valid[s] && node[0].u_cab.u_rehome.u_crossbar.head_output[s] == 3'd6) return 1'b1;
      end else begin
        if (node[1].u_cab.u_rehome.u_reservation.state[s] == 3'd1) return 1'b1;
        if (node[1].u_cab.u_rehome.u_reservation.copy_position[s] != 2'd0) return 1'b1;
        if (node[1].u_cab.u_rehome.u_crossbar.head_valid[s] && node[1].u_cab.u_rehome.u_crossbar.head_output[s] == 3'd6) return 1'b1;
      end
    end
    return cycle - last_copy[n] < 16;
  endfunction

  function automatic bit inbound_busy(input int n);
    return (n == 0) ? node[0].u_cab.u_rehome.inbound_busy : node[1].u_cab.u_rehome.inbound_busy;
  endfunction

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      bit up;
      up = (rtr_out_up[n] === 1'b1) && router_up[n];
      down_cycles[n] = router_up[n] ? 0 : down_cycles[n] + 1;
      // The router drops a flit that it samples while its rtr_in_up is low, which the
      // block may still send in the first two cycles of a drop
      if (rtr_out_valid[n] === 1'b1 && !up && rtr_out_up[n] === 1'b1 && down_cycles[n] <= 2) begin
        window_flits++;
      end else if (rtr_out_valid[n] === 1'b1) begin
        if (!up) begin
          fail($sformatf("node %0d: flit on rtr_out_ while the link is down", n));
        end else if (out_balance[n] <= 0) begin
          fail($sformatf("node %0d: flit on rtr_out_ without a credit", n));
        end else begin
          out_balance[n]--;
        end
        rx_flits[n].push_back(rtr_out_data[n]);
        router_held[n]++;
        // Cut at the source: the link drops after the first flit of a move has left
        if (scenario_cut && up && rx_flits[n].size() == 1 && rtr_out_data[n][43:41] == KIND_MOVE
            && !cut_done.exists($sformatf("source %0d %016h", n, rtr_out_data[n][63:0]))) begin
          cut_done[$sformatf("source %0d %016h", n, rtr_out_data[n][63:0])] = 1'b1;
          if (cycle - last_in_flit[n] >= 4 && !inbound_busy(n) && !copy_near_request(n)) begin
            source_cuts++;
            fork
              automatic int node_index = n;
              begin
                @(negedge clk);
                cut_link(node_index);
              end
            join_none
          end else begin
            cuts_skipped++;
          end
        end
        if (rx_flits[n].size() == packet_flits(rx_flits[n][0])) begin
          if (!rtr_out_last[n]) fail($sformatf("node %0d: packet of kind %0d on rtr_out_ without last on its final flit", n, rx_flits[n][0][43:41]));
          if (rx_flits[n][0][43:41] > 3'd4) fail($sformatf("node %0d: packet of unknown kind %0d on rtr_out_", n, rx_flits[n][0][43:41]));
          take_packet(n);
          rx_flits[n].delete();
        end else if (rtr_out_last[n]) begin
          fail($sformatf("node %0d: last on flit %0d of a move on rtr_out_", n, rx_flits[n].size() - 1));
        end
      end
      if (up && rtr_in_credit[n] === 1'b1) begin
        in_credits[n]++;
        if (in_credits[n] > 256) fail($sformatf("node %0d: more than 256 credits outstanding on rtr_in_", n));
      end
      // A link that goes down takes its credits with it and cuts the packet on its way out
      if (!up && link_was_up[n]) begin
        if (powered) link_drops++;
        if (verbose) $display("link of node %0d down at cycle %0d", n, cycle);
        out_balance[n] = 0;
        in_credits[n] = 0;
        router_held[n] -= rx_flits[n].size();
        rx_flits[n].delete();
      end
      link_was_up[n] = up;

      // Towards the node: a flit is taken if the link is up when the node samples it
      if (sending_valid[n]) begin
        kept[n].push_back(sending[n]);
        if (up && sending[n].last) kept[n].delete();
        sending_valid[n] = 1'b0;
      end
      if (!up && kept[n].size() > 0) begin
        for (int f = kept[n].size() - 1; f >= 0; f--) begin
          to_node[n].push_front(kept[n][f]);
          router_held[kept[n][f].source]++;
        end
        kept[n].delete();
        packets_resent++;
        if (verbose) $display("router sends a packet to node %0d again from cycle %0d", n, cycle);
      end
    end
  end

  always @(negedge clk) begin
    for (int n = 0; n < 2; n++) begin
      bit up;
      up = (rtr_out_up[n] === 1'b1) && router_up[n];
      rtr_in_valid[n] <= 1'b0;
      rtr_in_last[n] <= 1'b0;
      if (up && !hold[n] && in_credits[n] > 0 && to_node[n].size() > 0 && to_node[n][0].due <= cycle) begin
        bit cut;
        string key;
        // Cut at the destination, with flit 2 of a move next: before it, so that flits
        // 0 and 1 wait in the node's inbound buffer, or with it on rtr_in_, every other time
        cut = 1'b0;
        if (scenario_cut && kept[n].size() == 2 && kept[n][0].flit[43:41] == KIND_MOVE) begin
          key = $sformatf("destination %0d %064h", n, kept[n][0].flit);
          if (!cut_done.exists(key)) begin
            cut_done[key] = 1'b1;
            if (gap_before_move[n] >= 24 && !copy_near_request(n)) begin
              cut = 1'b1;
              destination_cuts++;
              fork
                automatic int node_index = n;
                cut_link(node_index);
              join_none
            end else begin
              cuts_skipped++;
            end
          end
        end
        if (!cut || destination_cuts % 2 == 0) begin
          rtr_in_valid[n] <= 1'b1;
          rtr_in_last[n] <= to_node[n][0].last;
          rtr_in_data[n] <= to_node[n][0].flit;
          sending[n] = to_node[n][0];
          sending_valid[n] = 1'b1;
          if (kept[n].size() == 0 && to_node[n][0].flit[43:41] == KIND_MOVE) gap_before_move[n] = cycle - last_in_flit[n];
          last_in_flit[n] = cycle;
          in_credits[n]--;
          router_held[to_node[n][0].source]--;
          void'(to_node[n].pop_front());
          flits_routed++;
        end
      end
      rtr_out_credit[n] <= 1'b0;
      if (up && out_balance[n] + router_held[n] < ROUTER_ROOM && chance(credit_chance)) begin
        rtr_out_credit[n] <= 1'b1;
        out_balance[n]++;
      end
    end
  end

  function automatic bit router_quiet();
    return to_node[0].size() == 0 && to_node[1].size() == 0 && rx_flits[0].size() == 0 && rx_flits[1].size() == 0
           && kept[0].size() == 0 && kept[1].size() == 0;
  endfunction

  // Register ring master, on ring_clk; node 0 takes hop count 0, node 1 hop count 1

  typedef struct {
    logic [47:0] frame;
    logic [47:0] reply;
  } ring_access_t;

  ring_access_t ring_queue [$];
  bit ring_busy = 1'b0;
  logic [7:0] ring_bytes [$];
  logic [47:0] ring_frames [$];
  logic [7:0] ring_master = 8'h00;
  int ring_accesses = 0;

  assign ring_link[0] = ring_master;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_bytes.delete();
    end else if (ring_bytes.size() > 0) begin
      ring_bytes.push_back(ring_link[2]);
      if (ring_bytes.size() == 6) begin
        ring_frames.push_back({ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]});
        ring_bytes.delete();
      end
    end else if (ring_link[2] !== 8'h00) begin
      if (ring_link[2][7] !== 1'b1) fail($sformatf("ring carries %02h outside a frame", ring_link[2]));
      else ring_bytes.push_back(ring_link[2]);
    end
  end

  initial begin : ring_master_process
    ring_access_t access;
    int waited;
    logic [47:0] reply;
    @(negedge ring_clk);
    forever begin
      if (ring_queue.size() > 0 && ring_rst_n) begin
        access = ring_queue.pop_front();
        ring_busy = 1'b1;
        ring_frames.delete();
        for (int b = 0; b < 6; b++) begin
          ring_master <= access.frame[8*b +: 8];
          @(negedge ring_clk);
        end
        ring_master <= 8'h00;
        waited = 0;
        while (ring_frames.size() == 0 && waited < 400) begin
          @(negedge ring_clk);
          waited++;
        end
        if (ring_frames.size() == 0) begin
          fail($sformatf("ring frame %012h: no reply", access.frame));
        end else begin
          reply = ring_frames.pop_front();
          if (reply != access.reply) fail($sformatf("ring frame %012h: reply %012h, expected %012h", access.frame, reply, access.reply));
        end
        ring_accesses++;
        ring_busy = 1'b0;
      end else begin
        ring_master <= 8'h00;
        @(negedge ring_clk);
      end
    end
  end

  function automatic void ring_enqueue(input int n, input bit write, input logic [7:0] address, input logic [31:0] data, input logic [31:0] reply_data);
    ring_access_t access;
    logic [7:0] header;
    header = {1'b1, write, 2'b00, 4'(n)};
    access.frame = {data, address, header};
    access.reply = {reply_data, address, 1'b1, write, 1'b1, 5'd0};
    ring_queue.push_back(access);
    // The integrator knows its own CTRL writes; position mode starts the home order again
    if (write && address == REG_CTRL) begin
      if (load_mode[n] && !data[0]) beat_count[n] = 0;
      load_mode[n] = data[0];
    end
  endfunction

  task automatic ring_wait();
    while (ring_queue.size() > 0 || ring_busy) @(posedge clk);
    @(negedge clk);
  endtask

  // Waits

  function automatic int pending_upto(input int group);
    int total;
    total = 0;
    foreach (pending_by_group[g]) begin
      if (g <= group) total += pending_by_group[g];
    end
    return total;
  endfunction

  task automatic report_missing(input int group);
    int shown;
    shown = 0;
    for (int i = 0; i < exp_count && shown < 12; i++) begin
      if (!exp_done[i] && int'(expected[i][255:240]) <= group) begin
        $display("  missing at node %0d: kind %0d %s %s", expected[i][237], expected[i][236:235], place_name(int'(expected[i][237]), expected[i][234:224]), describe(expected[i][223:0]));
        shown++;
      end
    end
    for (int p = 0; p < packet_count; p++) begin
      if (!packet_done[p] && int'(flits_expected[packet_start[p]][287:272]) <= group) begin
        $display("  missing packet %0d from node %0d: kind %0d", p, flits_expected[packet_start[p]][257], flits_expected[packet_start[p]][43:41]);
      end
    end
  endtask

  // A barrier that times out is a deadlock
  task automatic barrier(input int group);
    longint start;
    start = cycle;
    while (pending_upto(group) > 0) begin
      @(posedge clk);
      if (cycle - start > BARRIER_LIMIT) begin
        fail($sformatf("barrier %0d (step %0d): %0d results or packets still missing after %0d cycles", group, step_number, pending_upto(group), BARRIER_LIMIT));
        report_missing(group);
        finish_run();
      end
    end
    if (verbose) $display("barrier %0d passed at cycle %0d", group, cycle);
    @(negedge clk);
  endtask

  // Stimulus player

  task automatic load_cases();
    for (int i = 0; i < EXP_DEPTH; i++) expected[i] = {16'hFFFF, 272'd0};
    for (int i = 0; i < FLIT_DEPTH; i++) flits_expected[i] = {16'hFFFF, 272'd0};
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '0;
    $readmemh({cases, "/stim.hex"}, stim);
    $readmemh({cases, "/expected.hex"}, expected);
    $readmemh({cases, "/packets.hex"}, flits_expected);
    while (exp_count < EXP_DEPTH && expected[exp_count][255:240] != 16'hFFFF) begin
      exp_by_key[result_key(int'(expected[exp_count][237]), expected[exp_count][119:96])].push_back(exp_count);
      exp_done[exp_count] = 1'b0;
      if (!pending_by_group.exists(int'(expected[exp_count][255:240]))) pending_by_group[int'(expected[exp_count][255:240])] = 0;
      if (!expected[exp_count][238]) pending_by_group[int'(expected[exp_count][255:240])]++;
      exp_count++;
    end
    while (flit_count < FLIT_DEPTH && flits_expected[flit_count][287:272] != 16'hFFFF) begin
      if (flits_expected[flit_count][258]) begin
        packet_start[packet_count] = flit_count;
        packet_length[packet_count] = 0;
        packet_done[packet_count] = 1'b0;
        if (!pending_by_group.exists(int'(flits_expected[flit_count][287:272]))) pending_by_group[int'(flits_expected[flit_count][287:272])] = 0;
        pending_by_group[int'(flits_expected[flit_count][287:272])]++;
        packet_count++;
      end
      packet_length[packet_count - 1]++;
      flit_count++;
    end
    if (stim[0][575:568] == OP_END || exp_count == 0) fail($sformatf("no vectors in %s", cases));
    $display("two nodes: %0d expected results, %0d expected packets in %0d flits, seed %0d", exp_count, packet_count, flit_count, seed);
  endtask

  initial begin : player
    logic [575:0] word;
    logic [7:0] op;
    int n;
    logic [22:0] a;
    logic [31:0] b;
    logic [511:0] data;
    int pc;
    longint start;
    load_cases();

    // power-up: both resets longer than their minimum
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n[0] = 1'b1;
    rst_n[1] = 1'b1;
    powered = 1'b1;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);

    pc = 0;
    forever begin
      word = stim[pc];
      op = word[575:568];
      n = int'(word[567]);
      a = word[566:544];
      b = word[543:512];
      data = word[511:0];
      pc++;
      case (op)
        OP_END: begin
          ring_wait();
          repeat (50) @(posedge clk);
          finish_run();
        end
        OP_BEAT: begin
          if (in_step) send_records(n, data);
          beat_queue[n].push_back(data);
        end
        OP_RING_WRITE: ring_enqueue(n, 1'b1, a[7:0], b, b);
        OP_RING_READ: ring_enqueue(n, 1'b0, a[7:0], 32'd0, b);
        OP_RING_SYNC: ring_wait();
        OP_IDLE: repeat (int'(a)) @(negedge clk);
        OP_BARRIER: barrier(int'(a));
        OP_STEP_BEGIN: step_begin(int'(a));
        OP_STEP_END: step_end();
        OP_CORE_RESET: begin
          forget_node(n);
          if (b[1]) send_records(n, data);
          if (b[0]) begin
            fork
              automatic int node_index = n;
              automatic int length = int'(a);
              automatic bit with_beat = b[1];
              automatic logic [511:0] beat = data;
              core_reset(node_index, length, with_beat, beat);
            join_none
            repeat (2) @(negedge clk);
          end else begin
            core_reset(n, int'(a), b[1], data);
          end
        end
        OP_HOLD: hold[n] = a[0];
        OP_AWAIT_PACKET: begin
          start = cycle;
          while (!packet_done[int'(a)]) begin
            @(posedge clk);
            if (cycle - start > BARRIER_LIMIT) begin
              fail($sformatf("packet %0d did not reach the router within %0d cycles", a, BARRIER_LIMIT));
              report_missing(65535);
              finish_run();
            end
          end
        end
        OP_ROUTER: begin
          delay_low = int'(a);
          delay_high = int'(b[15:0]);
          credit_chance = int'(b[31:16]);
        end
        OP_ROUTE: begin
          node_number[n] = int'(a);
          for (int i = 0; i < 6; i++) region[n][i] = data[32*i +: 32];
        end
        OP_INTEGRATOR_WAIT: begin
          while (beat_queue[n].size() > 0) @(negedge clk);
        end
        OP_OUTPUT_HOLD: output_hold[n] = a[0];
        OP_ROUTER_QUIET: begin
          start = cycle;
          while (!router_quiet()) begin
            @(negedge clk);
            if (cycle - start > BARRIER_LIMIT) begin
              fail($sformatf("router still holds %0d and %0d flits after %0d cycles", to_node[0].size(), to_node[1].size(), BARRIER_LIMIT));
              finish_run();
            end
          end
        end
        default: fail($sformatf("unknown stimulus op %02h at %0d", op, pc - 1));
      endcase
    end
  end

  // End of run

  function automatic int first_cycle_count(input int n, input int s);
    case ({n[0], s[1:0]})
      3'd0: return node[0].u_cab.u_slice_0.u_first_cycle.reached;
      3'd1: return node[0].u_cab.u_slice_1.u_first_cycle.reached;
      3'd2: return node[0].u_cab.u_slice_2.u_first_cycle.reached;
      3'd3: return node[0].u_cab.u_slice_3.u_first_cycle.reached;
      3'd4: return node[1].u_cab.u_slice_0.u_first_cycle.reached;
      3'd5: return node[1].u_cab.u_slice_1.u_first_cycle.reached;
      3'd6: return node[1].u_cab.u_slice_2.u_first_cycle.reached;
      default: return node[1].u_cab.u_slice_3.u_first_cycle.reached;
    endcase
  endfunction

  function automatic int first_cycle_failures();
    return node[0].u_cab.u_slice_0.u_first_cycle.failures + node[0].u_cab.u_slice_1.u_first_cycle.failures +
           node[0].u_cab.u_slice_2.u_first_cycle.failures + node[0].u_cab.u_slice_3.u_first_cycle.failures +
           node[1].u_cab.u_slice_0.u_first_cycle.failures + node[1].u_cab.u_slice_1.u_first_cycle.failures +
           node[1].u_cab.u_slice_2.u_first_cycle.failures + node[1].u_cab.u_slice_3.u_first_cycle.failures;
  endfunction

  task automatic finish_run();
    int missing;
    int missing_packets;
    int failures;
    int lost_at_entry;
    finished = 1'b1;
    missing = 0;
    lost_at_entry = 0;
    missing_packets = 0;
    for (int i = 0; i < exp_count; i++) begin
      if (!exp_done[i] && expected[i][238]) lost_at_entry++;
      else if (!exp_done[i]) missing++;
    end
    for (int p = 0; p < packet_count; p++) begin
      if (!packet_done[p]) missing_packets++;
    end
    if (missing > 0) fail($sformatf("%0d expected results never arrived", missing));
    if (missing_packets > 0) fail($sformatf("%0d expected packets never reached the router", missing_packets));

    // moves between the nodes
    $display("moves: %0d atoms from node 0 to node 1, %0d from node 1 to node 0, %0d steps with moves crossing", moves_between[0], moves_between[1], crossing_steps);
    $display("router: %0d packets from node 0 (%0d moves, %0d requests, %0d answers, %0d cancels, %0d dones), %0d from node 1 (%0d, %0d, %0d, %0d, %0d), %0d grants, %0d refusals, %0d flits routed, %0d link drops",
             packets_by_kind[0][0] + packets_by_kind[0][1] + packets_by_kind[0][2] + packets_by_kind[0][3] + packets_by_kind[0][4],
             packets_by_kind[0][0], packets_by_kind[0][1], packets_by_kind[0][2], packets_by_kind[0][3], packets_by_kind[0][4],
             packets_by_kind[1][0] + packets_by_kind[1][1] + packets_by_kind[1][2] + packets_by_kind[1][3] + packets_by_kind[1][4],
             packets_by_kind[1][0], packets_by_kind[1][1], packets_by_kind[1][2], packets_by_kind[1][3], packets_by_kind[1][4],
             grants, refusals, flits_routed, link_drops);
    $display("resets: %0d of node 0, %0d of node 1; with a grant out at the destination %0d, at the source %0d", resets_done[0], resets_done[1], resets_with_grant_at_destination, resets_with_grant_at_source);
    $display("cuts: %0d moves cut at the source, %0d at the destination, %0d not cut; %0d packets sent again by the router, %0d flits dropped while rtr_in_up was low",
             source_cuts, destination_cuts, cuts_skipped, packets_resent, window_flits);
    if (scenario_cut) begin
      if (source_cuts == 0) fail("no move was cut at its source");
      if (destination_cuts < 2) fail("fewer than two moves were cut at their destination");
    end
    // a short vector set of its own has no moves and says so with +scenario_free
    if (!scenario_free) begin
      if (crossing_steps == 0) fail("no step had moves crossing in both directions");
      if (refusals == 0) fail("no request was refused");
      if (resets_with_grant_at_destination == 0) fail("no destination was reset while its grant was out");
      if (resets_with_grant_at_source == 0) fail("no source was reset while its grant was out");
    end

    // ownership
    $display("ownership: %0d steps, %0d atom returns checked, %0d atoms placed by the integrators, %0d retired, %0d lost with a source reset, %0d with a destination reset",
             steps_checked, atoms_checked, atoms_adopted, atoms_retired, lost_with_source, lost_with_destination);

    // reference model
    $display("model: %0d of %0d expected results checked, %0d and %0d results received, %0d beats taken, %0d ring accesses, %0d results lost with a reset that they met on int_out_",
             results_checked, exp_count, results_received[0], results_received[1], beats_taken[0] + beats_taken[1], ring_accesses, lost_at_entry);

    // reset entry
    $display("reset entry: %0d core resets, %0d of them with a beat offered, a result waiting, the link up and a credit returned in the cycle before",
             entries, entries_in_traffic);
    if (reset_entry && entries_in_traffic == 0) fail("no core reset met a beat, a waiting result, the link up and a credit return at once");

    // first cycle after each slice's reset
    for (int i = 0; i < 2; i++) begin
      $display("first cycle after reset: node %0d slices 0 to 3 reached %0d, %0d, %0d, %0d times", i,
               first_cycle_count(i, 0), first_cycle_count(i, 1), first_cycle_count(i, 2), first_cycle_count(i, 3));
      for (int s = 0; s < 4; s++) begin
        if (first_cycle_count(i, s) == 0) fail($sformatf("the first-cycle assertion of node %0d slice %0d was never reached", i, s));
      end
    end
    failures = first_cycle_failures();
    if (failures > 0) fail($sformatf("the first-cycle assertion failed %0d times", failures));

    $display("run: %0d cycles, seed %0d", cycle, seed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

endmodule
