// Testbench of one slice alone across core resets, from power-on and in mid-traffic,
// and an arrival from the router under result back-pressure
`timescale 1ns / 1ps

module cab_slice_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RECEIVE_DEPTH = 4;
  localparam int MAX_CYCLES = 4000;
  localparam int MAX_ERRORS_SHOWN = 30;
  localparam int UNIT = 65536;

  localparam logic [1:0] SLICE_ID = 2'd2;
  localparam logic [1:0] LOAD_BEAT = 2'd0;
  localparam logic [1:0] LOAD_DESCRIPTOR = 2'd1;
  localparam logic [1:0] LOAD_BOND = 2'd2;
  localparam logic [1:0] RESULT_HOME = 2'd0;
  localparam logic [1:0] RESULT_MOVED = 2'd1;
  localparam logic [1:0] RESULT_ARRIVED = 2'd3;
  localparam logic [7:0] EMPTY_CLASS = 8'hFF;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic [1:0]   cfg_slice_id = SLICE_ID;
  logic [7:0]   cfg_cap = 8'd1;
  logic [15:0]  cfg_tol = '0;
  logic         cfg_rehome_en = 1'b0;
  logic [31:0]  cfg_x_lo = 32'h8000_0000;
  logic [31:0]  cfg_x_mid = '0;
  logic [31:0]  cfg_x_hi = 32'h7FFF_FFFF;
  logic [31:0]  cfg_y_lo = 32'h8000_0000;
  logic [31:0]  cfg_y_mid = '0;
  logic [31:0]  cfg_y_hi = 32'h7FFF_FFFF;
  logic [31:0]  cfg_inv_dt = '0;
  logic [15:0]  sts_clusters;
  logic [15:0]  sts_capped;
  logic [15:0]  sts_moves;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  cab_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .dsp_in_valid     (dsp_in_valid),
    .dsp_in_kind      (dsp_in_kind),
    .dsp_in_index     (dsp_in_index),
    .dsp_in_data      (dsp_in_data),
    .dsp_in_credit    (dsp_in_credit),
    .res_out_valid    (res_out_valid),
    .res_out_data     (res_out_data),
    .res_out_tag      (res_out_tag),
    .res_out_kind     (res_out_kind),
    .res_out_credit   (res_out_credit),
    .rho_in_valid     (rho_in_valid),
    .rho_in_last      (rho_in_last),
    .rho_in_data      (rho_in_data),
    .rho_in_credit    (rho_in_credit),
    .rho_out_valid    (rho_out_valid),
    .rho_out_last     (rho_out_last),
    .rho_out_data     (rho_out_data),
    .rho_out_credit   (rho_out_credit),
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
    .cfg_inv_dt       (cfg_inv_dt),
    .sts_clusters     (sts_clusters),
    .sts_capped       (sts_capped),
    .sts_moves        (sts_moves),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run set-up

  string test_name;
  real period_ns;
  int errors = 0;
  longint cycle = 0;
  string phase = "power-on";

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR at cycle %0d (%s): %s", cycle, phase, message);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "resets";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
  end

  // Clock and watchdog

  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run did not end within %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // Formats

  function automatic logic [127:0] atom_record(input int x, input int y, input int z, input logic [23:0] id, input logic [7:0] mass_class);
    return {mass_class, id, 32'(z), 32'(y), 32'(x)};
  endfunction

  function automatic logic [63:0] descriptor(input logic [8:0] entry_0, input logic [8:0] entry_1, input logic [2:0] natoms, input logic [1:0] nbonds, input logic [7:0] dest_index, input logic [2:0] dest);
    return {1'b0, dest, dest_index, 11'b0, nbonds, natoms, 9'd0, 9'd0, entry_1, entry_0};
  endfunction

  function automatic logic [63:0] bond(input logic [35:0] d2, input logic [11:0] wa, input logic [11:0] wb, input logic [1:0] pa, input logic [1:0] pb);
    return {pb, pa, wb, wa, d2};
  endfunction

  function automatic string describe(input logic [127:0] record);
    return $sformatf("x %0d y %0d z %0d id %06h class %02h", $signed(record[31:0]), $signed(record[63:32]), $signed(record[95:64]), record[119:96], record[127:120]);
  endfunction

  // Expected results, by atom id

  logic [127:0] expect_record [int];
  logic [1:0]   expect_kind [int];
  logic [10:0]  expect_tag [int];
  bit           expect_position [int];
  int           results_received = 0;

  task automatic expect_result(input logic [127:0] record, input logic [1:0] kind, input logic [10:0] tag, input bit position_known);
    int id;
    id = int'(record[119:96]);
    expect_record[id] = record;
    expect_kind[id] = kind;
    expect_tag[id] = tag;
    expect_position[id] = position_known;
  endtask

  task automatic take_result(input logic [223:0] value, input logic [10:0] tag, input logic [1:0] kind);
    int id;
    results_received++;
    id = int'(value[119:96]);
    if (value[223:128] != '0) begin
      fail($sformatf("result field not zero for atom %06h", id));
    end
    if (!expect_record.exists(id)) begin
      fail($sformatf("unexpected result: kind %0d tag %03h %s", kind, tag, describe(value[127:0])));
      return;
    end
    if (kind != expect_kind[id]) begin
      fail($sformatf("atom %06h: kind %0d, expected %0d", id, kind, expect_kind[id]));
    end
    if (tag != expect_tag[id]) begin
      fail($sformatf("atom %06h: tag %03h, expected %03h", id, tag, expect_tag[id]));
    end
    if (value[127:96] != expect_record[id][127:96]) begin
      fail($sformatf("atom %06h: mass class %02h, expected %02h", id, value[127:120], expect_record[id][127:120]));
    end
    if (expect_position[id] && value[95:0] != expect_record[id][95:0]) begin
      fail($sformatf("atom %06h: received %s, expected %s", id, describe(value[127:0]), describe(expect_record[id])));
    end
    expect_record.delete(id);
    expect_kind.delete(id);
    expect_tag.delete(id);
    expect_position.delete(id);
  endtask

  task automatic forget_results();
    expect_record.delete();
    expect_kind.delete();
    expect_tag.delete();
    expect_position.delete();
  endtask

  // Bench state, kept by step()

  // Credits that the slice has returned to us as sender
  int dsp_credits = 0;
  int rho_in_credits = 0;
  // Credits that we owe the slice as receiver, and those it holds
  int res_owed = 0;
  int rho_owed = 0;
  int res_balance = 0;
  int rho_balance = 0;
  bit hold_res_credits = 1'b0;

  // Stimulus for the next cycle
  bit rst_n_next = 1'b0;
  bit dsp_pending = 1'b0;
  logic [1:0]   dsp_kind_next;
  logic [8:0]   dsp_index_next;
  logic [511:0] dsp_data_next;
  bit ask_pending = 1'b0;
  logic [2:0] ask_count_next;
  bit rho_pending = 1'b0;
  logic         rho_last_next;
  logic [255:0] rho_data_next;

  // Reservations asked of the slice
  int ask_age = -1;
  int gives_seen = 0;
  bit give_expected = 1'b0;
  logic         give_grant_expected;
  logic [35:0]  give_entries_expected;
  logic [35:0]  give_entries_mask;
  logic [7:0]   give_desc_expected;

  // Reservations asked by the slice, answered by us
  bit answer_on = 1'b0;
  bit request_allowed = 1'b0;
  bit request_answered = 1'b0;
  int request_age = 0;
  int answer_age = -1;
  int answers_given = 0;
  bit answer_next = 1'b0;
  logic [2:0]   request_dest_expected;
  logic [2:0]   request_count_expected;
  logic [2:0]   request_dest_seen;
  logic [2:0]   request_count_seen;
  logic [35:0]  answer_entries;
  logic [7:0]   answer_desc;

  // Departing packets
  logic [255:0] flits [$];
  logic [255:0] packet_expected [3];
  bit packet_pending = 1'b0;
  int flits_received = 0;

  int reset_age = 0;
  bit counters_cleared = 1'b1;

  // One cycle of the bench. At the falling edge the outputs of the cycle are
  // judged, then the inputs of the next rising edge are driven.

  task automatic observe();
    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out %02h, expected 0 in functional mode", scan_out));
    end

    // Outputs in reset are judged from its fourth cycle, because the reset
    // first passes the slice's own reset flop and then the output pin flops.
    if (!rst_n) begin
      reset_age++;
      if (reset_age >= 4) begin
        check_quiet("during the reset", 1'b1);
      end
      return;
    end
    reset_age = 0;

    if ($isunknown({dsp_in_credit, rho_in_credit, res_out_valid, rho_out_valid, rsv_req_valid, rsv_give_valid})) begin
      fail("control output unknown after the reset");
    end
    // The counters stay at 0 from a reset until a cluster retires
    if (counters_cleared && {sts_clusters, sts_capped, sts_moves} !== '0) begin
      fail($sformatf("status counters %04h %04h %04h with no cluster retired since the reset", sts_clusters, sts_capped, sts_moves));
    end

    if (dsp_in_credit) begin
      dsp_credits++;
    end
    if (rho_in_credit) begin
      rho_in_credits++;
    end

    // Results
    if (res_out_valid) begin
      if (res_balance <= 0) begin
        fail("result on res_out_ without a credit");
      end
      res_balance--;
      res_owed++;
      take_result(res_out_data, res_out_tag, res_out_kind);
    end

    // Departing flits
    if (rho_out_valid) begin
      if (rho_balance <= 0) begin
        fail("flit on rho_out_ without a credit");
      end
      rho_balance--;
      rho_owed++;
      flits_received++;
      flits.push_back(rho_out_data);
      if (rho_out_last != (flits.size() == 3)) begin
        fail($sformatf("flit %0d of a packet with last %0d", flits.size() - 1, rho_out_last));
      end
      if (flits.size() == 3) begin
        take_packet();
      end
    end

    // Answers to our reservation asks
    if (ask_age >= 0) begin
      ask_age++;
    end
    if (rsv_give_valid) begin
      gives_seen++;
      if (!give_expected) begin
        fail("rsv_give_valid without an ask");
      end else begin
        if (rsv_give_grant !== give_grant_expected) begin
          fail($sformatf("rsv_give_grant %0d, expected %0d", rsv_give_grant, give_grant_expected));
        end
        if ((rsv_give_entries & give_entries_mask) !== give_entries_expected) begin
          fail($sformatf("rsv_give_entries %09h, expected %09h in the asked atoms", rsv_give_entries & give_entries_mask, give_entries_expected));
        end
        if (rsv_give_desc !== give_desc_expected) begin
          fail($sformatf("rsv_give_desc %0d, expected %0d", rsv_give_desc, give_desc_expected));
        end
      end
      give_expected = 1'b0;
      ask_age = -1;
    end else if (ask_age > 9) begin
      fail("no rsv_give_valid within eight cycles of the ask");
      give_expected = 1'b0;
      ask_age = -1;
    end

    // Requests from the slice, held until the answer and low for a cycle after it
    if (answer_age >= 0) begin
      answer_age++;
    end
    if (rsv_req_valid) begin
      if (!request_allowed) begin
        fail($sformatf("rsv_req_valid with no cluster to move (dest %0d count %0d)", rsv_req_dest, rsv_req_count));
      end
      if (!request_answered) begin
        if (request_age == 0) begin
          request_dest_seen = rsv_req_dest;
          request_count_seen = rsv_req_count;
          if (rsv_req_dest !== request_dest_expected || rsv_req_count !== request_count_expected) begin
            fail($sformatf("request for %0d entries of destination %0d, expected %0d of %0d", rsv_req_count, rsv_req_dest, request_count_expected, request_dest_expected));
          end
        end else if (rsv_req_dest !== request_dest_seen || rsv_req_count !== request_count_seen) begin
          fail("request changed before its answer");
        end
        request_age++;
        if (answer_on && request_age == 3) begin
          answer_next = 1'b1;
        end
      end else if (answer_age > 8) begin
        fail("rsv_req_valid still high eight cycles after its answer");
        answer_age = -1;
      end
    end else begin
      if (request_age > 0 && !request_answered) begin
        fail("request dropped before its answer");
      end
      request_age = 0;
      request_answered = 1'b0;
      answer_age = -1;
    end
  endtask

  task automatic drive();
    bit first_cycle;
    first_cycle = rst_n_next && !rst_n;
    rst_n = rst_n_next;

    // The slice captures rst_n in a pin flop like every other input, so its
    // logic leaves reset a cycle after the pin. Transfers into it start in the
    // second cycle after the reset.
    if (!rst_n_next || first_cycle) begin
      // Inputs idle in reset; our receive buffers grant their depth after it
      dsp_in_valid = 1'b0;
      dsp_in_kind = '0;
      dsp_in_index = '0;
      dsp_in_data = '0;
      rho_in_valid = 1'b0;
      rho_in_last = 1'b0;
      rho_in_data = '0;
      res_out_credit = 1'b0;
      rho_out_credit = 1'b0;
      rsv_ask_valid = 1'b0;
      rsv_ask_count = '0;
      rsv_ans_valid = 1'b0;
      rsv_ans_grant = 1'b0;
      rsv_ans_entries = '0;
      rsv_ans_desc = '0;
      dsp_pending = 1'b0;
      rho_pending = 1'b0;
      answer_next = 1'b0;
      if (first_cycle) begin
        return;
      end
      dsp_credits = 0;
      rho_in_credits = 0;
      res_owed = RECEIVE_DEPTH;
      rho_owed = RECEIVE_DEPTH;
      res_balance = 0;
      rho_balance = 0;
      request_age = 0;
      request_answered = 1'b0;
      answer_age = -1;
      give_expected = 1'b0;
      ask_age = -1;
      request_allowed = 1'b0;
      counters_cleared = 1'b1;
      flits.delete();
      packet_pending = 1'b0;
      forget_results();
      return;
    end

    dsp_in_valid = dsp_pending;
    dsp_in_kind = dsp_pending ? dsp_kind_next : '0;
    dsp_in_index = dsp_pending ? dsp_index_next : '0;
    dsp_in_data = dsp_pending ? dsp_data_next : '0;
    dsp_pending = 1'b0;

    rho_in_valid = rho_pending;
    rho_in_last = rho_pending && rho_last_next;
    rho_in_data = rho_pending ? rho_data_next : '0;
    rho_pending = 1'b0;

    res_out_credit = 1'b0;
    if (res_owed > 0 && !hold_res_credits) begin
      res_out_credit = 1'b1;
      res_owed--;
      res_balance++;
    end
    rho_out_credit = 1'b0;
    if (rho_owed > 0) begin
      rho_out_credit = 1'b1;
      rho_owed--;
      rho_balance++;
    end

    rsv_ask_valid = ask_pending;
    rsv_ask_count = ask_pending ? ask_count_next : '0;
    if (ask_pending) begin
      ask_age = 0;
    end
    ask_pending = 1'b0;

    rsv_ans_valid = answer_next;
    rsv_ans_grant = answer_next;
    rsv_ans_entries = answer_next ? answer_entries : '0;
    rsv_ans_desc = answer_next ? answer_desc : '0;
    if (answer_next) begin
      request_answered = 1'b1;
      answer_age = 0;
      answers_given++;
    end
    answer_next = 1'b0;
  endtask

  task automatic step();
    @(negedge clk);
    observe();
    drive();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // Valid and credit outputs are low, and the counters are 0, while the
  // logic behind them is in reset. Credits and answers may start in the
  // second cycle after it, so with_returns is then clear.
  task automatic check_quiet(input string when, input bit with_returns);
    if (with_returns) begin
      if (dsp_in_credit !== 1'b0) fail($sformatf("dsp_in_credit high %s", when));
      if (rho_in_credit !== 1'b0) fail($sformatf("rho_in_credit high %s", when));
      if (rsv_give_valid !== 1'b0) fail($sformatf("rsv_give_valid high %s", when));
    end
    if (res_out_valid !== 1'b0) fail($sformatf("res_out_valid high %s", when));
    if (rho_out_valid !== 1'b0) fail($sformatf("rho_out_valid high %s", when));
    if (rsv_req_valid !== 1'b0) fail($sformatf("rsv_req_valid high %s", when));
    if (sts_clusters !== 16'd0) fail($sformatf("sts_clusters %04h %s, expected 0", sts_clusters, when));
    if (sts_capped !== 16'd0) fail($sformatf("sts_capped %04h %s, expected 0", sts_capped, when));
    if (sts_moves !== 16'd0) fail($sformatf("sts_moves %04h %s, expected 0", sts_moves, when));
  endtask

  // Outputs with no stated reset value: each is a pin flop with a
  // synchronous reset, so it must show the same value after every reset.
  logic [547:0] reset_image;
  bit reset_image_taken = 1'b0;

  function automatic logic [547:0] unstated_outputs();
    return {res_out_data, res_out_tag, res_out_kind, rho_out_last, rho_out_data, rsv_req_dest, rsv_req_count, rsv_give_grant, rsv_give_entries, rsv_give_desc};
  endfunction

  task automatic check_first_cycle();
    logic [547:0] image;
    check_quiet("in the first cycle after the reset", 1'b1);
    if (scan_out !== 8'h00) fail("scan_out not 0 in the first cycle after the reset");
    image = unstated_outputs();
    if ($isunknown(image)) begin
      fail("an output is unknown in the first cycle after the reset");
    end
    if (!reset_image_taken) begin
      reset_image = image;
      reset_image_taken = 1'b1;
    end else if (image !== reset_image) begin
      fail($sformatf("outputs in the first cycle after this reset differ from those after the first reset: %0d bits", $countones(image ^ reset_image)));
      if (image[547:324] !== reset_image[547:324]) fail("res_out_data differs");
      if (image[323:311] !== reset_image[323:311]) fail("res_out_tag or res_out_kind differs");
      if (image[310:54] !== reset_image[310:54]) fail("rho_out_last or rho_out_data differs");
      if (image[53:48] !== reset_image[53:48]) fail("rsv_req_dest or rsv_req_count differs");
      if (image[47:0] !== reset_image[47:0]) fail("rsv_give_grant, rsv_give_entries or rsv_give_desc differs");
    end
  endtask

  // Core reset at its minimum length, then an ask and the first credit
  // returns as soon as the slice can take them
  task automatic core_reset(input logic [2:0] ask_count, input logic [35:0] entries, input logic [7:0] desc);
    rst_n_next = 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n_next = 1'b1;
    @(negedge clk);
    observe();
    check_first_cycle();
    drive();
    ask(ask_count, entries, desc);
    step();
    check_quiet("in the second cycle after the reset", 1'b0);
  endtask

  // Stimulus

  task automatic send_load(input logic [1:0] kind, input logic [8:0] index, input logic [511:0] data);
    while (dsp_credits == 0) begin
      step();
    end
    dsp_credits--;
    dsp_pending = 1'b1;
    dsp_kind_next = kind;
    dsp_index_next = index;
    dsp_data_next = data;
    step();
  endtask

  task automatic send_flit(input logic [255:0] data, input bit last);
    while (rho_in_credits == 0) begin
      step();
    end
    rho_in_credits--;
    rho_pending = 1'b1;
    rho_last_next = last;
    rho_data_next = data;
    step();
  endtask

  // An ask of count entries, to be granted the given entries and descriptor
  task automatic ask(input logic [2:0] count, input logic [35:0] entries, input logic [7:0] desc);
    ask_pending = 1'b1;
    ask_count_next = count;
    give_expected = 1'b1;
    give_grant_expected = 1'b1;
    give_entries_mask = (36'd1 << (9 * count)) - 36'd1;
    give_entries_expected = entries;
    give_desc_expected = desc;
  endtask

  task automatic wait_for_give();
    int waited = 0;
    while (give_expected && waited < 20) begin
      step();
      waited++;
    end
  endtask

  task automatic wait_for_results(input string what, input int limit);
    int waited = 0;
    while (expect_record.size() > 0 && waited < limit) begin
      step();
      waited++;
    end
    if (expect_record.size() > 0) begin
      fail($sformatf("%0d results of %s never arrived", expect_record.size(), what));
      forget_results();
    end
  endtask

  task automatic take_packet();
    if (!packet_pending) begin
      fail($sformatf("unexpected packet on rho_out_: %064h", flits[0]));
    end else begin
      for (int f = 0; f < 3; f++) begin
        if (flits[f] !== packet_expected[f]) begin
          fail($sformatf("packet flit %0d: received %064h\n  expected %064h", f, flits[f], packet_expected[f]));
        end
      end
    end
    packet_pending = 1'b0;
    flits.delete();
  endtask

  // A beat of four records, each for entry base + i
  task automatic send_beat(input logic [8:0] base, input logic [127:0] record_0, input logic [127:0] record_1, input logic [127:0] record_2, input logic [127:0] record_3);
    send_load(LOAD_BEAT, base, {record_3, record_2, record_1, record_0});
  endtask

  // A beat whose non-empty records all pass on as home results
  task automatic send_pass_beat(input logic [8:0] base, input logic [23:0] first_id);
    logic [127:0] records [4];
    for (int i = 0; i < 4; i++) begin
      records[i] = atom_record((int'(base) + i) * UNIT, -i * UNIT, 7 * i + 1, first_id + 24'(i), 8'(i + 3));
      expect_result(records[i], RESULT_HOME, {SLICE_ID, base + 9'(i)}, 1'b1);
    end
    send_beat(base, records[0], records[1], records[2], records[3]);
  endtask

  // End of run

  task automatic finish_run();
    $display("run %s: %0d cycles, %0d results, %0d flits out, %0d reservations given", test_name, cycle, results_received, flits_received, gives_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  logic [127:0] empty_record = {EMPTY_CLASS, 120'd0};

  initial begin
    logic [127:0] atom_0;
    logic [127:0] atom_1;
    logic [63:0] bond_word;
    logic [63:0] moved_descriptor;
    logic [63:0] arrival_descriptor;
    int waited;

    // Power-on reset, then an ask of four entries. Every entry and
    // descriptor is free, so the lowest ones are given.
    phase = "power-on reset";
    core_reset(3'd4, {9'd3, 9'd2, 9'd1, 9'd0}, 8'd0);
    wait_for_give();
    idle(16);
    if (dsp_credits < RECEIVE_DEPTH) fail($sformatf("dsp_in_ returned %0d credits after the reset, expected at least %0d", dsp_credits, RECEIVE_DEPTH));
    if (rho_in_credits < RECEIVE_DEPTH) fail($sformatf("rho_in_ returned %0d credits after the reset, expected at least %0d", rho_in_credits, RECEIVE_DEPTH));

    // Pass-on atoms: entries 16, 17 and 19 stay home, 18 is empty
    phase = "pass-on";
    atom_0 = atom_record(5 * UNIT, 6 * UNIT, 7 * UNIT, 24'h100001, 8'h21);
    atom_1 = atom_record(-5 * UNIT, 6 * UNIT, 7 * UNIT, 24'h100002, 8'h22);
    expect_result(atom_0, RESULT_HOME, {SLICE_ID, 9'd16}, 1'b1);
    expect_result(atom_1, RESULT_HOME, {SLICE_ID, 9'd17}, 1'b1);
    expect_result(atom_record(1, 2, 3, 24'h100004, 8'h24), RESULT_HOME, {SLICE_ID, 9'd19}, 1'b1);
    send_beat(9'd16, atom_0, atom_1, empty_record, atom_record(1, 2, 3, 24'h100004, 8'h24));
    wait_for_results("the pass-on beat", 100);

    // A cluster that stays home and ends at the cap. Its bond is a quarter
    // of a unit squared too long and the tolerance is zero, so the one
    // iteration moves each atom by 8192 along x (ka = kb = 2^19).
    phase = "capped cluster";
    cfg_rehome_en = 1'b1;
    idle(4);
    counters_cleared = 1'b0;
    send_load(LOAD_DESCRIPTOR, 9'd5, 512'(descriptor(9'd8, 9'd9, 3'd2, 2'd1, 8'd0, 3'd0)));
    send_load(LOAD_BOND, 9'd8, 512'(bond(36'h1_4000_0000, 12'd2048, 12'd2048, 2'd0, 2'd1)));
    atom_0 = atom_record(-3 * UNIT, -2 * UNIT, UNIT, 24'h200001, 8'h31);
    atom_1 = atom_record(-2 * UNIT, -2 * UNIT, UNIT, 24'h200002, 8'h32);
    expect_result(atom_record(-3 * UNIT - 8192, -2 * UNIT, UNIT, 24'h200001, 8'h31), RESULT_HOME, {SLICE_ID, 9'd8}, 1'b1);
    expect_result(atom_record(-2 * UNIT + 8192, -2 * UNIT, UNIT, 24'h200002, 8'h32), RESULT_HOME, {SLICE_ID, 9'd9}, 1'b1);
    send_beat(9'd8, atom_0, atom_1, empty_record, empty_record);
    wait_for_results("the capped cluster", 300);
    idle(8);
    if (sts_capped !== 16'd1) fail($sformatf("sts_capped %0d after one capped cluster, expected 1", sts_capped));
    if (sts_clusters == 16'd0) fail("sts_clusters 0 after a retired cluster");

    // A cluster whose bond already has its length, so it passes unchanged,
    // and whose atom 0 lies in the NE quadrant: it moves to slice 1.
    phase = "moved cluster";
    request_allowed = 1'b1;
    request_dest_expected = 3'd1;
    request_count_expected = 3'd2;
    answer_on = 1'b1;
    answer_entries = {9'd0, 9'd0, 9'd301, 9'd300};
    answer_desc = 8'd77;
    bond_word = bond(36'h1_0000_0000, 12'd2048, 12'd2048, 2'd0, 2'd1);
    send_load(LOAD_DESCRIPTOR, 9'd6, 512'(descriptor(9'd12, 9'd13, 3'd2, 2'd1, 8'd0, 3'd0)));
    send_load(LOAD_BOND, 9'd12, 512'(bond_word));
    atom_0 = atom_record(2 * UNIT, 3 * UNIT, UNIT / 2, 24'h300001, 8'h41);
    atom_1 = atom_record(3 * UNIT, 3 * UNIT, UNIT / 2, 24'h300002, 8'h42);
    expect_result(atom_0, RESULT_MOVED, {2'd1, 9'd300}, 1'b1);
    expect_result(atom_1, RESULT_MOVED, {2'd1, 9'd301}, 1'b1);
    moved_descriptor = descriptor(9'd300, 9'd301, 3'd2, 2'd1, 8'd77, 3'd1);
    packet_expected[0] = {128'd0, bond_word, moved_descriptor};
    packet_expected[1] = {atom_1, atom_0};
    packet_expected[2] = '0;
    packet_pending = 1'b1;
    send_beat(9'd12, atom_0, atom_1, empty_record, empty_record);
    wait_for_results("the moved cluster", 300);
    waited = 0;
    while (packet_pending && waited < 100) begin
      step();
      waited++;
    end
    idle(8);
    if (packet_pending) fail("the moved cluster's packet never left on rho_out_");
    if (answers_given != 1) fail($sformatf("%0d reservation answers given, expected 1", answers_given));
    if (sts_moves !== 16'd1) fail($sformatf("sts_moves %0d after one moved cluster, expected 1", sts_moves));
    if (sts_capped !== 16'd1) fail($sformatf("sts_capped %0d, expected 1", sts_capped));

    // Traffic at the reset: a cluster waiting for its reservation, results
    // waiting for credits, and a fresh answer to an ask on the give pins
    phase = "traffic before the reset";
    answer_on = 1'b0;
    request_count_expected = 3'd2;
    send_load(LOAD_DESCRIPTOR, 9'd7, 512'(descriptor(9'd20, 9'd21, 3'd2, 2'd1, 8'd0, 3'd0)));
    send_load(LOAD_BOND, 9'd20, 512'(bond_word));
    send_beat(9'd20, atom_record(4 * UNIT, 4 * UNIT, 0, 24'h400001, 8'h51), atom_record(5 * UNIT, 4 * UNIT, 0, 24'h400002, 8'h52), empty_record, empty_record);
    waited = 0;
    while (!rsv_req_valid && waited < 300) begin
      step();
      waited++;
    end
    if (!rsv_req_valid) fail("the third cluster never asked for a reservation");
    hold_res_credits = 1'b1;
    send_pass_beat(9'd32, 24'h500001);
    send_pass_beat(9'd36, 24'h500011);
    ask(3'd2, {9'd5, 9'd4}, 8'd1);
    wait_for_give();
    idle(6);
    if (!rsv_req_valid) fail("the reservation request fell before the reset");

    // Reset in mid-traffic. Nothing from before it may come out after it.
    phase = "reset in traffic";
    hold_res_credits = 1'b0;
    core_reset(3'd2, {9'd1, 9'd0}, 8'd0);
    wait_for_give();
    idle(40);

    // Descriptors were invalidated, so the third cluster's entries pass on
    phase = "after the reset";
    send_pass_beat(9'd20, 24'h600001);
    wait_for_results("the beat after the reset", 100);
    idle(8);
    check_quiet("after the reset's traffic", 1'b0);

    // An arrival from the router for the reservation that the reset's ask
    // took (entries 0 and 1, descriptor 0), while res_out_ has no credit.
    // Both results of kind arrived must still come once credits return.
    phase = "arrival without result credits";
    hold_res_credits = 1'b1;
    send_pass_beat(9'd24, 24'h700001);
    wait_for_results("the beat that uses up the result credits", 100);
    bond_word = bond(36'h1_4000_0000, 12'd2048, 12'd2048, 2'd0, 2'd1);
    atom_0 = atom_record(-3 * UNIT, -2 * UNIT, UNIT, 24'h800001, 8'h61);
    atom_1 = atom_record(-2 * UNIT, -2 * UNIT, UNIT, 24'h800002, 8'h62);
    expect_result(atom_0, RESULT_ARRIVED, {SLICE_ID, 9'd0}, 1'b1);
    expect_result(atom_1, RESULT_ARRIVED, {SLICE_ID, 9'd1}, 1'b1);
    arrival_descriptor = descriptor(9'd0, 9'd1, 3'd2, 2'd1, 8'd0, {1'b0, SLICE_ID}) | {1'b1, 63'd0};
    send_flit({128'd0, bond_word, arrival_descriptor}, 1'b0);
    send_flit({atom_1, atom_0}, 1'b0);
    send_flit('0, 1'b1);
    idle(40);
    hold_res_credits = 1'b0;
    wait_for_results("the arrival", 100);

    // The arrived cluster runs from the bond and references of its packet.
    // They match the capped cluster above, so the atoms move by 8192 along x.
    phase = "arrived cluster";
    counters_cleared = 1'b0;
    atom_0 = atom_record(-3 * UNIT, -2 * UNIT, UNIT, 24'h800011, 8'h71);
    atom_1 = atom_record(-2 * UNIT, -2 * UNIT, UNIT, 24'h800012, 8'h72);
    expect_result(atom_record(-3 * UNIT - 8192, -2 * UNIT, UNIT, 24'h800011, 8'h71), RESULT_HOME, {SLICE_ID, 9'd0}, 1'b1);
    expect_result(atom_record(-2 * UNIT + 8192, -2 * UNIT, UNIT, 24'h800012, 8'h72), RESULT_HOME, {SLICE_ID, 9'd1}, 1'b1);
    send_beat(9'd0, atom_0, atom_1, empty_record, empty_record);
    wait_for_results("the arrived cluster", 300);
    idle(8);
    if (sts_capped !== 16'd1) fail($sformatf("sts_capped %0d after the arrived cluster, expected 1", sts_capped));

    finish_run();
  end

endmodule
