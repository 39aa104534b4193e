// Router requests of a slice whose requester waits for a cancel's done, with the router link up and down
`timescale 1ns / 1ps

module tb_cancel_wait;

  localparam real PERIOD = 0.952;
  localparam logic [3:0] NODE = 4'd5;
  localparam logic [3:0] PEER = 4'd12;
  localparam int TIMEOUT = 4096;
  localparam int AT_ONCE = 100;
  localparam int STALL = 30000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rehome_en = 1'b1;
  logic [3:0] slice_clear = '0;

  always #(PERIOD / 2.0) clk = ~clk;

  logic [3:0]    up_valid = '0;
  logic [3:0]    up_last = '0;
  logic [1023:0] up_data = '0;
  logic [3:0]    up_credit;
  logic [3:0]    down_valid;
  logic [3:0]    down_last;
  logic [1023:0] down_data;
  logic [3:0]    down_credit = '0;
  logic [3:0]    req_valid = '0;
  logic [11:0]   req_dest = '0;
  logic [11:0]   req_count = '0;
  logic [3:0]    ans_valid;
  logic [3:0]    ans_grant;
  logic [143:0]  ans_entries;
  logic [31:0]   ans_desc;
  logic [3:0]    ask_valid;
  logic [11:0]   ask_count;
  logic [3:0]    give_valid = '0;
  logic [3:0]    give_grant = '0;
  logic [143:0]  give_entries = '0;
  logic [31:0]   give_desc = '0;
  logic          rtr_in_valid = 1'b0;
  logic          rtr_in_last = 1'b0;
  logic [255:0]  rtr_in_data = '0;
  logic          rtr_in_credit;
  logic          rtr_in_up = 1'b1;
  logic          rtr_out_valid;
  logic          rtr_out_last;
  logic [255:0]  rtr_out_data;
  logic          rtr_out_credit = 1'b0;
  logic          rtr_out_up;
  logic          link_up;
  logic          inbound_busy;

  cab_rehome_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .node_id        (NODE),
    .rehome_en      (rehome_en),
    .slice_clear    (slice_clear),
    .up_valid       (up_valid),
    .up_last        (up_last),
    .up_data        (up_data),
    .up_credit      (up_credit),
    .down_valid     (down_valid),
    .down_last      (down_last),
    .down_data      (down_data),
    .down_credit    (down_credit),
    .req_valid      (req_valid),
    .req_dest       (req_dest),
    .req_count      (req_count),
    .ans_valid      (ans_valid),
    .ans_grant      (ans_grant),
    .ans_entries    (ans_entries),
    .ans_desc       (ans_desc),
    .ask_valid      (ask_valid),
    .ask_count      (ask_count),
    .give_valid     (give_valid),
    .give_grant     (give_grant),
    .give_entries   (give_entries),
    .give_desc      (give_desc),
    .rtr_in_valid   (rtr_in_valid),
    .rtr_in_last    (rtr_in_last),
    .rtr_in_data    (rtr_in_data),
    .rtr_in_credit  (rtr_in_credit),
    .rtr_in_up      (rtr_in_up),
    .rtr_out_valid  (rtr_out_valid),
    .rtr_out_last   (rtr_out_last),
    .rtr_out_data   (rtr_out_data),
    .rtr_out_credit (rtr_out_credit),
    .rtr_out_up     (rtr_out_up),
    .link_up        (link_up),
    .inbound_busy   (inbound_busy)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(PERIOD * 80000);
    fail("watchdog");
    finish_run();
  end

  // Packets

  function automatic logic [63:0] descriptor(input logic [35:0] entries, input int natoms, input int nbonds, input int dest, input int dest_index, input bit mark);
    logic [63:0] word;
    word = '0;
    word[35:0] = entries;
    word[38:36] = 3'(natoms);
    word[40:39] = 2'(nbonds);
    word[51] = mark;
    word[59:52] = 8'(dest_index);
    word[62:60] = 3'(dest);
    return word;
  endfunction

  function automatic logic [127:0] record(input int atom_id, input int x, input int y);
    return {8'h02, 24'(atom_id), 32'h0000_1000, 32'(y), 32'(x)};
  endfunction

  // Slice senders on up_, one flit for each credit

  int up_credits [4] = '{0, 0, 0, 0};
  logic [256:0] up_queue [4][$];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && up_credit[s]) up_credits[s]++;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      up_valid[s] <= 1'b0;
      up_last[s] <= 1'b0;
      if (up_credits[s] > 0 && up_queue[s].size() > 0) begin
        up_valid[s] <= 1'b1;
        up_last[s] <= up_queue[s][0][256];
        up_data[256*s +: 256] <= up_queue[s][0][255:0];
        void'(up_queue[s].pop_front());
        up_credits[s]--;
      end
    end
  end

  task automatic send_up(input int s, input logic [63:0] word0, input logic [127:0] atom0, input logic [127:0] atom1);
    up_queue[s].push_back({1'b0, 192'(0), word0});
    up_queue[s].push_back({1'b0, atom1, atom0});
    up_queue[s].push_back({1'b1, 256'(0)});
  endtask

  // Slice receivers on down_

  int down_granted [4] = '{0, 0, 0, 0};
  int down_flits [4] = '{0, 0, 0, 0};
  int down_freed [4] = '{0, 0, 0, 0};
  logic [255:0] down_first [4][$];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && down_valid[s]) begin
        if (down_flits[s] % 3 == 0) down_first[s].push_back(down_data[256*s +: 256]);
        down_flits[s]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      down_credit[s] <= 1'b0;
      if (rst_n) begin
        if (down_granted[s] < 4) begin
          down_credit[s] <= 1'b1;
          down_granted[s]++;
        end else if (down_freed[s] < down_flits[s]) begin
          down_credit[s] <= 1'b1;
          down_freed[s]++;
        end
      end
    end
  end

  // Asks: slice 2 grants entries 10 to 13 and descriptor 7, the others refuse

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && ask_valid[s]) begin
        fork
          automatic int slice_index = s;
          begin
            repeat (3) @(negedge clk);
            give_valid[slice_index] = 1'b1;
            give_grant[slice_index] = (slice_index == 2);
            give_entries[36*slice_index +: 36] = {9'd13, 9'd12, 9'd11, 9'd10};
            give_desc[8*slice_index +: 8] = 8'd7;
            @(negedge clk);
            give_valid[slice_index] = 1'b0;
          end
        join_none
      end
    end
  end

  // Requests and answers

  int answers [4] = '{0, 0, 0, 0};
  logic [4:0] last_answer [4];
  longint answer_cycle [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && ans_valid[s]) begin
        answers[s]++;
        last_answer[s] = {ans_grant[s], 4'(s)};
        answer_cycle[s] = cycle;
        if (!req_valid[s]) fail($sformatf("answer to slice %0d without a request", s));
      end
    end
  end

  // A request that gets no answer within the limit is reported and withdrawn
  task automatic request(input int s, input int dest, input int count, input int limit, output bit answered, output bit granted);
    int seen;
    longint start;
    @(negedge clk);
    seen = answers[s];
    start = cycle;
    req_valid[s] = 1'b1;
    req_dest[3*s +: 3] = 3'(dest);
    req_count[3*s +: 3] = 3'(count);
    while (answers[s] == seen && cycle - start < limit) @(negedge clk);
    answered = answers[s] != seen;
    granted = answered && last_answer[s][4];
    req_valid[s] = 1'b0;
    repeat (2) @(negedge clk);
    if (answered && answers[s] != seen + 1) fail($sformatf("slice %0d got %0d answers to one request", s, answers[s] - seen));
  endtask

  // Router: credits to the top, packets out framed by kind, answers and dones back

  logic [255:0] router_out [$];
  longint router_out_cycle [$];
  int move_flits = 0;
  int router_room = 0;

  always @(negedge clk) begin
    rtr_out_credit <= 1'b0;
    if (rst_n && rtr_out_up && rtr_in_up && router_room < 256) begin
      rtr_out_credit <= 1'b1;
      router_room++;
    end
  end

  always @(posedge clk) begin
    if (!(rtr_out_up && rtr_in_up)) router_room = 0;
    if (rst_n && rtr_out_valid) begin
      router_room--;
      if (!link_up) fail("flit on rtr_out_ while the link is down");
      if (move_flits > 0) begin
        move_flits--;
      end else begin
        router_out.push_back(rtr_out_data);
        router_out_cycle.push_back(cycle);
        if (rtr_out_data[43:41] == 3'd0) move_flits = 2;
        else if (!rtr_out_last) fail("one-flit packet without last");
      end
    end
  end

  task automatic router_packet(input int limit, output logic [255:0] first, output longint at);
    longint start;
    start = cycle;
    first = '0;
    at = -1;
    while (router_out.size() == 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("no packet on rtr_out_");
        return;
      end
    end
    first = router_out.pop_front();
    at = router_out_cycle.pop_front();
  endtask

  int rtr_in_credits = 0;

  always @(posedge clk) begin
    if (rst_n && rtr_in_credit) rtr_in_credits++;
    if (!link_up) rtr_in_credits = 0;
  end

  task automatic reply(input logic [255:0] flit);
    wait (rtr_in_credits > 0);
    @(negedge clk);
    rtr_in_valid = 1'b1;
    rtr_in_last = 1'b1;
    rtr_in_data = flit;
    rtr_in_credits--;
    @(negedge clk);
    rtr_in_valid = 1'b0;
    rtr_in_last = 1'b0;
  endtask

  function automatic logic [255:0] response(input logic [255:0] flit, input logic [2:0] kind, input bit grant);
    logic [255:0] answer_flit;
    answer_flit = flit;
    answer_flit[43:41] = kind;
    answer_flit[44] = grant;
    answer_flit[55:52] = PEER;
    return answer_flit;
  endfunction

  // One-flit packets from slice 0: kind, the copy's descriptor bits and atom 0, the tag
  function automatic bit header_ok(input logic [255:0] flit, input logic [2:0] kind, input logic [63:0] word0, input logic [127:0] atom0, input bit tag);
    return flit[43:41] == kind && flit[40:0] == word0[40:0] && flit[44] == 1'b0 && flit[45] == tag
           && flit[47:46] == 2'd0 && flit[51:48] == NODE && flit[55:52] == 4'd0 && flit[62:60] == 3'd4
           && flit[59:56] == 4'd0 && flit[63] == 1'b0 && flit[191:64] == atom0 && flit[255:192] == '0;
  endfunction

  // The router's side of the cancel: the cancel with its header and its time
  task automatic expect_cancel(input logic [63:0] word0, input logic [127:0] atom0, input bit tag, input string what, output logic [255:0] flit, output longint at);
    router_packet(2000, flit, at);
    if (!header_ok(flit, 3'd3, word0, atom0, tag)) begin
      fail($sformatf("%s: expected the cancel of cluster A (tag %0d, atom 0 id %06h), got header %016h with atom 0 id %06h",
                     what, tag, atom0[119:96], flit[63:0], flit[183:160]));
    end
    $display("%s: cancel at cycle %0d", what, at);
  endtask

  // A router request that must be refused at once, with its copy used up and nothing sent
  int up_depth;

  task automatic refused_at_once(input logic [63:0] word0, input logic [127:0] atom0, input string what);
    bit answered;
    bit granted;
    longint start;
    int left;
    send_up(0, word0, atom0, record(int'(atom0[119:96]) + 1, 7, 7));
    start = cycle;
    request(0, 4, int'(word0[38:36]), AT_ONCE, answered, granted);
    if (!answered) begin
      fail($sformatf("%s: the router request was not answered within %0d cycles", what, AT_ONCE));
      repeat (STALL) @(posedge clk);
      $display("%s: %0d copy flits still at the slice, %0d answers to slice 0, after %0d cycles",
               what, up_queue[0].size() + up_depth - up_credits[0], answers[0], STALL);
      finish_run();
    end
    if (granted) fail($sformatf("%s: granted", what));
    repeat (10) @(posedge clk);
    left = up_queue[0].size() + up_depth - up_credits[0];
    if (left != 0) fail($sformatf("%s: %0d flits of the copy not taken", what, left));
    $display("%s: refused %0d cycles after the request", what, answer_cycle[0] - start);
  endtask

  initial begin
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] word_c;
    logic [63:0] word_d;
    logic [63:0] word_e;
    logic [63:0] word_local;
    logic [127:0] atom_a;
    logic [127:0] atom_b;
    logic [127:0] atom_c;
    logic [127:0] atom_d;
    logic [127:0] atom_e;
    logic [255:0] request_a;
    logic [255:0] cancel_a;
    logic [255:0] resent_a;
    logic [255:0] request_e;
    longint request_a_at;
    longint cancel_a_at;
    longint resent_a_at;
    longint request_e_at;
    longint done_at;
    bit answered;
    bit granted;
    bit tag_a;

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (link_up);
    repeat (300) @(posedge clk);
    up_depth = up_credits[0];

    // cluster A of slice 0 leaves the node, and no answer comes
    word_a = descriptor({9'd0, 9'd22, 9'd21, 9'd20}, 3, 2, 4, 0, 1'b1);
    atom_a = record(24'h0A0001, 32'h0500_0000, 32'h0600_0000);
    send_up(0, word_a, atom_a, record(24'h0A0002, 1, 1));
    fork
      router_packet(2000, request_a, request_a_at);
    join_none
    request(0, 4, 3, TIMEOUT + 2000, answered, granted);
    tag_a = request_a[45];
    if (!header_ok(request_a, 3'd1, word_a, atom_a, tag_a)) fail($sformatf("cluster A: request header %016h", request_a[63:0]));
    if (!answered || granted) fail("cluster A: no refusal after the timeout");
    if (answer_cycle[0] - request_a_at < TIMEOUT) fail($sformatf("cluster A refused %0d cycles after its request left", answer_cycle[0] - request_a_at));
    $display("cluster A: request at cycle %0d, refused at cycle %0d", request_a_at, answer_cycle[0]);
    expect_cancel(word_a, atom_a, tag_a, "cluster A", cancel_a, cancel_a_at);

    // link down 50 cycles after the cancel left, so no done can come
    while (cycle < cancel_a_at + 50) @(posedge clk);
    rtr_in_up = 1'b0;
    wait (!link_up);

    // cluster B of slice 0 is bound for another node
    word_b = descriptor({9'd0, 9'd0, 9'd31, 9'd30}, 2, 1, 4, 0, 1'b1);
    atom_b = record(24'h0B0001, 32'h0200_0000, 32'h0300_0000);
    refused_at_once(word_b, atom_b, "cluster B, link down");

    // slice 0's next cluster still moves inside the node
    request(0, 2, 4, AT_ONCE, answered, granted);
    if (!answered || !granted) fail("local move of slice 0 to slice 2 not granted");
    word_local = descriptor({9'd13, 9'd12, 9'd11, 9'd10}, 4, 3, 2, 7, 1'b0);
    send_up(0, word_local, record(24'h0F0001, 1, 1), record(24'h0F0002, 2, 2));
    repeat (AT_ONCE) @(posedge clk);
    if (down_first[2].size() != 1 || down_first[2][0][35:0] != word_local[35:0]) fail("local move of slice 0 did not reach slice 2");

    // cluster C asks once the cancel has been written again, the link still down
    while (cycle < cancel_a_at + TIMEOUT + 300) @(posedge clk);
    word_c = descriptor({9'd0, 9'd42, 9'd41, 9'd40}, 3, 2, 4, 0, 1'b1);
    atom_c = record(24'h0C0001, 32'h0400_0000, 32'h0700_0000);
    refused_at_once(word_c, atom_c, "cluster C, link down, cancel written again");

    // link up: the cancel goes again, and its done comes 300 cycles later
    rtr_in_up = 1'b1;
    wait (link_up);
    expect_cancel(word_a, atom_a, tag_a, "cluster A after the link came up", resent_a, resent_a_at);
    done_at = resent_a_at + 300;
    fork
      begin
        while (cycle < done_at) @(posedge clk);
        reply(response(resent_a, 3'd4, 1'b0));
      end
    join_none

    // cluster D asks with the link up and the done still out
    word_d = descriptor({9'd0, 9'd0, 9'd51, 9'd50}, 2, 1, 4, 0, 1'b1);
    atom_d = record(24'h0D0001, 32'h0600_0000, 32'h0100_0000);
    refused_at_once(word_d, atom_d, "cluster D, done still out");
    if (answer_cycle[0] >= done_at) fail("cluster D was answered only after the done");

    // after the done, cluster E's request goes out with its own copy and the next tag
    while (cycle < done_at + 50) @(posedge clk);
    word_e = descriptor({9'd63, 9'd62, 9'd61, 9'd60}, 4, 3, 4, 0, 1'b1);
    atom_e = record(24'h0E0001, 32'h0800_0000, 32'h0900_0000);
    send_up(0, word_e, atom_e, record(24'h0E0002, 5, 5));
    fork
      begin
        router_packet(2000, request_e, request_e_at);
        if (!header_ok(request_e, 3'd1, word_e, atom_e, !tag_a)) begin
          fail($sformatf("cluster E: request header %016h with atom 0 id %06h, expected tag %0d and id %06h",
                         request_e[63:0], request_e[183:160], !tag_a, atom_e[119:96]));
        end
        $display("cluster E: request at cycle %0d", request_e_at);
        repeat (40) @(posedge clk);
        reply(response(request_e, 3'd2, 1'b1));
      end
    join_none
    request(0, 4, 4, 2000, answered, granted);
    if (!answered || !granted) fail("cluster E not granted");
    word_e[51] = 1'b0;
    send_up(0, word_e, atom_e, record(24'h0E0002, 5, 5));
    begin
      logic [255:0] move_e;
      longint move_e_at;
      router_packet(2000, move_e, move_e_at);
      if (move_e[43:41] != 3'd0 || move_e[40:0] != word_e[40:0] || move_e[45] != !tag_a || move_e[55:52] != PEER) begin
        fail($sformatf("cluster E: expected its move to node %0d, got header %016h", PEER, move_e[63:0]));
      end
    end

    repeat (200) @(posedge clk);
    if (router_out.size() != 0) fail($sformatf("%0d packets on rtr_out_ that nobody asked for", router_out.size()));
    if (answers[0] != 6) fail($sformatf("slice 0 got %0d answers to 6 requests", answers[0]));
    finish_run();
  end

endmodule
