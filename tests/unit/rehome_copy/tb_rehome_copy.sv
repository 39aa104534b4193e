// Router requests of the rehoming top whose copies arrive late or are used up by a refusal
`timescale 1ns / 1ps

module tb_rehome_copy;

  localparam real PERIOD = 0.952;
  localparam logic [3:0] NODE = 4'd5;
  localparam logic [3:0] PEER = 4'd12;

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

  initial begin
    #(PERIOD * 60000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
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

  // Slice receivers on down_: slice 2 holds its credits back while busy2 is set

  bit busy2 = 1'b1;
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
      if (rst_n && !(s == 2 && busy2)) begin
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

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && ans_valid[s]) begin
        answers[s]++;
        last_answer[s] = {ans_grant[s], 4'(s)};
        if (!req_valid[s]) fail($sformatf("answer to slice %0d without a request", s));
      end
    end
  end

  task automatic request(input int s, input int dest, input int count, output bit granted);
    int seen;
    @(negedge clk);
    seen = answers[s];
    req_valid[s] = 1'b1;
    req_dest[3*s +: 3] = 3'(dest);
    req_count[3*s +: 3] = 3'(count);
    while (answers[s] == seen) @(negedge clk);
    granted = last_answer[s][4];
    req_valid[s] = 1'b0;
    repeat (2) @(negedge clk);
    if (answers[s] != seen + 1) fail($sformatf("slice %0d got %0d answers to one request", s, answers[s] - seen));
  endtask

  // Router: credits to the top, packets out framed by kind, answers back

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

  task automatic router_packet(output logic [255:0] first, output longint at);
    longint start;
    start = cycle;
    first = '0;
    at = -1;
    while (router_out.size() == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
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

  task automatic answer(input logic [255:0] request_flit, input bit grant);
    logic [255:0] flit;
    flit = request_flit;
    flit[43:41] = 3'd2;
    flit[44] = grant;
    flit[55:52] = PEER;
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

  // The peer's side of one request: check it against the copy, answer after 40 cycles
  task automatic serve_request(input int s, input logic [63:0] word0, input logic [127:0] atom0, input string what, input bit grant, input longint not_before);
    logic [255:0] flit;
    longint at;
    router_packet(flit, at);
    if (flit[43:41] != 3'd1) begin
      fail($sformatf("%s: packet of kind %0d, expected a request", what, flit[43:41]));
    end
    if (flit[40:0] != word0[40:0] || flit[47:46] != 2'(s) || flit[51:48] != NODE || flit[55:52] != 0 || flit[62:60] != 3'd4 || flit[59:56] != 0 || flit[63] != 0) begin
      fail($sformatf("%s: header %016h, expected entries %011h from slice %0d of node %0d", what, flit[63:0], word0[40:0], s, NODE));
    end
    if (flit[191:64] != atom0) begin
      fail($sformatf("%s: request carries atom 0 id %06h, expected %06h", what, flit[183:160], atom0[119:96]));
    end
    if (flit[255:192] != 0) fail($sformatf("%s: request bits 255 to 192 not zero", what));
    if (at < not_before) fail($sformatf("%s: request left at cycle %0d, before its copy could reach the top (%0d)", what, at, not_before));
    $display("%s: request at cycle %0d, atom 0 id %06h", what, at, flit[183:160]);
    repeat (40) @(posedge clk);
    answer(flit, grant);
  endtask

  task automatic expect_move(input logic [127:0] atom0, input string what);
    logic [255:0] flit;
    longint at;
    router_packet(flit, at);
    if (flit[43:41] != 3'd0 || flit[55:52] != PEER || flit[51:48] != NODE) begin
      fail($sformatf("%s: expected a move to node %0d, got header %016h", what, PEER, flit[63:0]));
    end
  endtask

  initial begin
    logic [63:0] word_p;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [63:0] word_c1;
    logic [63:0] word_c2;
    logic [127:0] atom_p;
    logic [127:0] atom_a;
    logic [127:0] atom_b;
    logic [127:0] atom_c1;
    logic [127:0] atom_c2;
    longint release_cycle;
    bit granted;

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (link_up);
    repeat (300) @(posedge clk);

    // cluster P of slice 0 leaves the node, so that its requester has held a record before
    word_p = descriptor({9'd0, 9'd22, 9'd21, 9'd20}, 3, 2, 4, 0, 1'b0);
    atom_p = record(24'h0A0001, 32'h0500_0000, 32'h0600_0000);
    word_p[51] = 1'b1;
    send_up(0, word_p, atom_p, record(24'h0A0002, 1, 1));
    fork
      serve_request(0, word_p, atom_p, "cluster P", 1'b1, 0);
    join_none
    request(0, 4, 3, granted);
    if (!granted) fail("cluster P refused");
    word_p[51] = 1'b0;
    send_up(0, word_p, atom_p, record(24'h0A0002, 1, 1));
    expect_move(atom_p, "cluster P");

    // cluster A of slice 0 moves to slice 2, whose crossbar output is busy
    request(0, 2, 4, granted);
    if (!granted) fail("cluster A refused by slice 2");
    if (ans_entries[35:0] != {9'd13, 9'd12, 9'd11, 9'd10} || ans_desc[7:0] != 8'd7) fail("cluster A: answer does not name slice 2's entries");
    word_a = descriptor({9'd13, 9'd12, 9'd11, 9'd10}, 4, 3, 2, 7, 1'b0);
    atom_a = record(24'h0B0001, 32'h0100_0000, 32'hFF00_0000);
    send_up(0, word_a, atom_a, record(24'h0B0002, 2, 2));

    // cluster B's copy waits behind A's move, and B asks for the router at once
    word_b = descriptor({9'd7, 9'd6, 9'd5, 9'd4}, 4, 3, 4, 0, 1'b1);
    atom_b = record(24'h0C0001, 32'h0900_0000, 32'hF700_0000);
    send_up(0, word_b, atom_b, record(24'h0C0002, 3, 3));
    release_cycle = cycle + 400;
    fork
      begin
        repeat (400) @(posedge clk);
        busy2 = 1'b0;
      end
      serve_request(0, word_b, atom_b, "cluster B behind a busy crossbar", 1'b1, release_cycle);
    join_none
    request(0, 4, 4, granted);
    if (!granted) fail("cluster B refused");
    word_b[51] = 1'b0;
    send_up(0, word_b, atom_b, record(24'h0C0002, 3, 3));
    expect_move(atom_b, "cluster B");
    repeat (50) @(posedge clk);
    if (down_first[2].size() != 1 || down_first[2][0][35:0] != word_a[35:0] || down_first[2][0][62:60] != 3'd2) begin
      fail("cluster A's move did not reach slice 2");
    end

    // with the link down, slice 1's request is refused at once and uses up its copy
    rtr_in_up = 1'b0;
    wait (!link_up);
    repeat (20) @(posedge clk);
    word_c1 = descriptor({9'd0, 9'd0, 9'd31, 9'd30}, 2, 1, 4, 0, 1'b1);
    atom_c1 = record(24'h0D0001, 32'h0200_0000, 32'h0300_0000);
    send_up(1, word_c1, atom_c1, record(24'h0D0002, 4, 4));
    request(1, 4, 2, granted);
    if (granted) fail("cluster C1 granted with the link down");
    rtr_in_up = 1'b1;
    wait (link_up);
    repeat (300) @(posedge clk);

    // slice 1's next request goes out with its own copy
    word_c2 = descriptor({9'd0, 9'd42, 9'd41, 9'd40}, 3, 2, 4, 0, 1'b1);
    atom_c2 = record(24'h0E0001, 32'h0400_0000, 32'h0700_0000);
    send_up(1, word_c2, atom_c2, record(24'h0E0002, 5, 5));
    fork
      serve_request(1, word_c2, atom_c2, "cluster C2 after a refusal at once", 1'b0, 0);
    join_none
    request(1, 4, 3, granted);
    if (granted) fail("cluster C2 granted against the peer's refusal");

    repeat (200) @(posedge clk);
    if (router_out.size() != 0) fail($sformatf("%0d packets on rtr_out_ that nobody asked for", router_out.size()));
    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
