// Unit testbench of cab_rehome_top with simple slice and router models
`timescale 1ns / 1ps

module tb_cab_rehome_top;

  localparam real PERIOD  = 0.952;
  localparam int  ENTRIES = 16;
  localparam int  DESCS   = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // Slice side of the DUT

  logic [3:0]    up_valid;
  logic [3:0]    up_last;
  logic [1023:0] up_data;
  logic [3:0]    up_credit;
  logic [3:0]    down_valid;
  logic [3:0]    down_last;
  logic [1023:0] down_data;
  logic [3:0]    down_credit;
  logic [3:0]    req_valid;
  logic [11:0]   req_dest;
  logic [11:0]   req_count;
  logic [3:0]    ans_valid;
  logic [3:0]    ans_grant;
  logic [143:0]  ans_entries;
  logic [31:0]   ans_desc;
  logic [3:0]    ask_valid;
  logic [11:0]   ask_count;
  logic [3:0]    give_valid;
  logic [3:0]    give_grant;
  logic [143:0]  give_entries;
  logic [31:0]   give_desc;

  // Router side

  logic         rtr_in_valid;
  logic         rtr_in_last;
  logic [255:0] rtr_in_data;
  logic         rtr_in_credit;
  logic         rtr_in_up;
  logic         rtr_out_valid;
  logic         rtr_out_last;
  logic [255:0] rtr_out_data;
  logic         rtr_out_credit;
  logic         rtr_out_up;
  logic         link_up;
  logic         inbound_busy;

  cab_rehome_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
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

  // Two register stages each way stand for the top's copies and the slice pin flops

  logic [3:0]    s_up_valid, s_up_last, s_up_credit;
  logic [1023:0] s_up_data;
  logic [3:0]    s_down_valid, s_down_last, s_down_credit;
  logic [1023:0] s_down_data;
  logic [3:0]    s_req_valid;
  logic [11:0]   s_req_dest, s_req_count;
  logic [3:0]    s_ans_valid, s_ans_grant;
  logic [143:0]  s_ans_entries;
  logic [31:0]   s_ans_desc;
  logic [3:0]    s_ask_valid;
  logic [11:0]   s_ask_count;
  logic [3:0]    s_give_valid, s_give_grant;
  logic [143:0]  s_give_entries;
  logic [31:0]   s_give_desc;

  logic [3:0]    m_up_valid, m_up_last, m_up_credit;
  logic [1023:0] m_up_data;
  logic [3:0]    m_down_valid, m_down_last, m_down_credit;
  logic [1023:0] m_down_data;
  logic [3:0]    m_req_valid;
  logic [11:0]   m_req_dest, m_req_count;
  logic [3:0]    m_ans_valid, m_ans_grant;
  logic [143:0]  m_ans_entries;
  logic [31:0]   m_ans_desc;
  logic [3:0]    m_ask_valid;
  logic [11:0]   m_ask_count;
  logic [3:0]    m_give_valid, m_give_grant;
  logic [143:0]  m_give_entries;
  logic [31:0]   m_give_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_up_valid <= '0; m_up_last <= '0; m_up_data <= '0; m_down_credit <= '0;
      m_req_valid <= '0; m_req_dest <= '0; m_req_count <= '0;
      m_give_valid <= '0; m_give_grant <= '0; m_give_entries <= '0; m_give_desc <= '0;
      up_valid <= '0; up_last <= '0; up_data <= '0; down_credit <= '0;
      req_valid <= '0; req_dest <= '0; req_count <= '0;
      give_valid <= '0; give_grant <= '0; give_entries <= '0; give_desc <= '0;
      m_down_valid <= '0; m_down_last <= '0; m_down_data <= '0; m_up_credit <= '0;
      m_ans_valid <= '0; m_ans_grant <= '0; m_ans_entries <= '0; m_ans_desc <= '0;
      m_ask_valid <= '0; m_ask_count <= '0;
      s_down_valid <= '0; s_down_last <= '0; s_down_data <= '0; s_up_credit <= '0;
      s_ans_valid <= '0; s_ans_grant <= '0; s_ans_entries <= '0; s_ans_desc <= '0;
      s_ask_valid <= '0; s_ask_count <= '0;
    end else begin
      m_up_valid <= s_up_valid; m_up_last <= s_up_last; m_up_data <= s_up_data;
      m_down_credit <= s_down_credit;
      m_req_valid <= s_req_valid; m_req_dest <= s_req_dest; m_req_count <= s_req_count;
      m_give_valid <= s_give_valid; m_give_grant <= s_give_grant;
      m_give_entries <= s_give_entries; m_give_desc <= s_give_desc;
      up_valid <= m_up_valid; up_last <= m_up_last; up_data <= m_up_data;
      down_credit <= m_down_credit;
      req_valid <= m_req_valid; req_dest <= m_req_dest; req_count <= m_req_count;
      give_valid <= m_give_valid; give_grant <= m_give_grant;
      give_entries <= m_give_entries; give_desc <= m_give_desc;
      m_down_valid <= down_valid; m_down_last <= down_last; m_down_data <= down_data;
      m_up_credit <= up_credit;
      m_ans_valid <= ans_valid; m_ans_grant <= ans_grant;
      m_ans_entries <= ans_entries; m_ans_desc <= ans_desc;
      m_ask_valid <= ask_valid; m_ask_count <= ask_count;
      s_down_valid <= m_down_valid; s_down_last <= m_down_last; s_down_data <= m_down_data;
      s_up_credit <= m_up_credit;
      s_ans_valid <= m_ans_valid; s_ans_grant <= m_ans_grant;
      s_ans_entries <= m_ans_entries; s_ans_desc <= m_ans_desc;
      s_ask_valid <= m_ask_valid; s_ask_count <= m_ask_count;
    end
  end

  // Checking

  int failures = 0;
  int passes = 0;
  int case_failures = 0;
  int cycle = 0;
  bit inject = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    $display("ERROR at cycle %0d: %s", cycle, what);
    case_failures++;
  endtask

  // Slice models: entries, descriptors, reservation answers and both streams

  logic [ENTRIES-1:0] slice_free [4];
  logic [DESCS-1:0]   slice_desc_free [4];
  int                 give_delay [4];
  int                 asks_seen [4];
  int                 ask_cycle [4][$];

  logic [256:0] received [4][$];
  int           received_cycle [4][$];

  // Answer an ask after give_delay cycles, marking the entries taken at once
  for (genvar s = 0; s < 4; s++) begin : g_slice
    int           countdown;
    logic         pending_grant;
    logic [35:0]  pending_entries;
    logic [7:0]   pending_desc;
    logic [2:0]   rx_owed;
    int           tx_credits;

    always @(posedge clk) begin
      if (!rst_n) begin
        countdown      <= 0;
        s_give_valid[s] <= 1'b0;
        s_give_grant[s] <= 1'b0;
        s_give_entries[36*s +: 36] <= '0;
        s_give_desc[8*s +: 8] <= '0;
      end else begin
        s_give_valid[s] <= 1'b0;
        if (s_ask_valid[s]) begin
          int need;
          int found;
          logic [35:0] picked;
          logic [7:0] desc_index;
          logic ok;
          need = int'(s_ask_count[3*s +: 3]);
          found = 0;
          picked = '0;
          desc_index = 8'd0;
          ok = 1'b0;
          asks_seen[s] = asks_seen[s] + 1;
          ask_cycle[s].push_back(cycle);
          if (countdown != 0) begin
            fail($sformatf("slice %0d asked again before it answered", s));
          end
          for (int d = 0; d < DESCS; d++) begin
            if (!ok && slice_desc_free[s][d]) begin
              ok = 1'b1;
              desc_index = 8'(d);
            end
          end
          for (int e = 0; e < ENTRIES; e++) begin
            if (slice_free[s][e]) begin
              found++;
            end
          end
          ok = ok && found >= need && need >= 2 && need <= 4;
          if (ok) begin
            found = 0;
            for (int e = 0; e < ENTRIES; e++) begin
              if (slice_free[s][e] && found < need) begin
                picked[9*found +: 9] = 9'(e);
                slice_free[s][e] = 1'b0;
                found++;
              end
            end
            slice_desc_free[s][desc_index[1:0]] = 1'b0;
          end
          pending_grant   <= ok;
          pending_entries <= picked;
          pending_desc    <= desc_index;
          countdown       <= give_delay[s];
        end else if (countdown == 1) begin
          s_give_valid[s] <= 1'b1;
          s_give_grant[s] <= pending_grant;
          s_give_entries[36*s +: 36] <= pending_entries;
          s_give_desc[8*s +: 8] <= pending_desc;
          countdown <= 0;
        end else if (countdown > 1) begin
          countdown <= countdown - 1;
        end
      end
    end

    // rho_in: a four-flit buffer that drains every cycle
    always @(posedge clk) begin
      if (!rst_n) begin
        rx_owed          <= 3'd4;
        s_down_credit[s] <= 1'b0;
      end else begin
        s_down_credit[s] <= rx_owed != 0;
        rx_owed          <= rx_owed - 3'(rx_owed != 0) + 3'(s_down_valid[s]);
        if (s_down_valid[s]) begin
          received[s].push_back({s_down_last[s], s_down_data[256*s +: 256]});
          received_cycle[s].push_back(cycle);
        end
      end
    end

    // rho_out credits
    always @(posedge clk) begin
      if (!rst_n) begin
        tx_credits <= 0;
      end else begin
        tx_credits <= tx_credits + int'(s_up_credit[s]) - int'(s_up_valid[s]);
      end
    end
  end

  // Slice requests and sending

  logic [2:0] request_dest [4];
  logic [2:0] request_count [4];
  logic       request_on [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      s_req_valid[s]        = request_on[s];
      s_req_dest[3*s +: 3]  = request_dest[s];
      s_req_count[3*s +: 3] = request_count[s];
    end
  end

  int answers [4];
  bit expecting [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && s_ans_valid[s]) begin
        answers[s] = answers[s] + 1;
        if (!expecting[s]) begin
          fail($sformatf("slice %0d got an answer without a request", s));
        end
        expecting[s] = 1'b0;
      end
    end
  end

  task automatic request(input int s, input int dest, input int count,
                         output logic grant, output logic [35:0] entries, output logic [7:0] desc);
    int timeout;
    @(negedge clk);
    request_on[s]    = 1'b1;
    expecting[s]     = 1'b1;
    request_dest[s]  = 3'(dest);
    request_count[s] = 3'(count);
    timeout = 0;
    do begin
      @(negedge clk);
      timeout++;
    end while (!s_ans_valid[s] && timeout < 400);
    if (timeout >= 400) begin
      fail($sformatf("slice %0d got no answer", s));
    end
    grant   = s_ans_grant[s];
    entries = s_ans_entries[36*s +: 36];
    desc    = s_ans_desc[8*s +: 8];
    request_on[s] = 1'b0;
  endtask

  task automatic send_flit(input int s, input logic last, input logic [255:0] data);
    int timeout;
    timeout = 0;
    while (g_slice_credits(s) - int'(s_up_valid[s]) <= 0 && timeout < 400) begin
      @(negedge clk);
      timeout++;
    end
    s_up_valid[s]           = 1'b1;
    s_up_last[s]            = last;
    s_up_data[256*s +: 256] = data;
    @(negedge clk);
    s_up_valid[s] = 1'b0;
    s_up_last[s]  = 1'b0;
  endtask

  function automatic int g_slice_credits(input int s);
    case (s)
      0: return g_slice[0].tx_credits;
      1: return g_slice[1].tx_credits;
      2: return g_slice[2].tx_credits;
      default: return g_slice[3].tx_credits;
    endcase
  endfunction

  // Packet contents

  typedef logic [255:0] flit_t;

  function automatic flit_t descriptor_flit(input int tag, input int natoms, input int dest,
                                            input logic [35:0] entries, input logic [7:0] desc);
    flit_t f;
    f = {8'(tag), 8'hB0, 8'(tag), 8'hB1, 8'(tag), 8'hB2, 8'(tag), 8'hB3,
         8'(tag), 8'hC0, 8'(tag), 8'hC1, 8'(tag), 8'hC2, 8'(tag), 8'hC3,
         8'(tag), 8'hD0, 8'(tag), 8'hD1, 8'(tag), 8'hD2, 8'(tag), 8'hD3, 64'd0};
    f[35:0]  = entries;
    f[38:36] = 3'(natoms);
    f[40:39] = 2'(natoms - 1);
    f[59:52] = desc;
    f[62:60] = 3'(dest);
    f[63]    = 1'b0;
    return f;
  endfunction

  function automatic flit_t record_flit(input int tag, input int part);
    return {8{8'(tag), 8'(part), 16'hA5C3}};
  endfunction

  task automatic send_packet(input int s, input flit_t f0, input int tag);
    send_flit(s, 1'b0, f0);
    send_flit(s, 1'b0, record_flit(tag, 1));
    send_flit(s, 1'b1, record_flit(tag, 2));
  endtask

  task automatic expect_packet(input int s, input flit_t f0, input int tag, input int wait_cycles);
    int timeout;
    flit_t expected [3];
    expected[0] = f0;
    expected[1] = record_flit(tag, 1);
    expected[2] = record_flit(tag, 2);
    if (inject) begin
      expected[1][7] = ~expected[1][7];
    end
    timeout = 0;
    while (received[s].size() < 3 && timeout < wait_cycles) begin
      @(negedge clk);
      timeout++;
    end
    if (received[s].size() < 3) begin
      fail($sformatf("slice %0d received %0d flits, expected 3", s, received[s].size()));
      return;
    end
    for (int k = 0; k < 3; k++) begin
      logic [256:0] got;
      got = received[s].pop_front();
      if (got[255:0] !== expected[k]) begin
        fail($sformatf("slice %0d flit %0d differs: got %h expected %h", s, k, got[63:0], expected[k][63:0]));
      end
      if (got[256] !== (k == 2)) begin
        fail($sformatf("slice %0d flit %0d has last = %b", s, k, got[256]));
      end
    end
  endtask

  // Router model

  int           router_credits;
  int           router_grant_left;
  logic         router_up;
  logic [256:0] router_received [$];
  int           router_received_cycle [$];
  int           router_accepted;

  assign rtr_in_up = router_up;

  always @(posedge clk) begin
    if (!(router_up && rtr_out_up)) begin
      router_credits <= 0;
    end else begin
      router_credits <= router_credits + int'(rtr_in_credit) - int'(rtr_in_valid);
    end
  end

  // The router returns up to router_grant_left credits, one a cycle, while the link is up
  always @(posedge clk) begin
    if (!(router_up && rtr_out_up)) begin
      rtr_out_credit <= 1'b0;
    end else begin
      rtr_out_credit <= router_grant_left > 0;
      if (router_grant_left > 0) begin
        router_grant_left = router_grant_left - 1;
      end
      if (rtr_out_valid) begin
        router_received.push_back({rtr_out_last, rtr_out_data});
        router_received_cycle.push_back(cycle);
      end
    end
  end

  task automatic router_send(input logic last, input flit_t data);
    int timeout;
    timeout = 0;
    while (router_credits - int'(rtr_in_valid) <= 0 && timeout < 1000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 1000) begin
      fail("router got no credit");
    end
    rtr_in_valid = 1'b1;
    rtr_in_last  = last;
    rtr_in_data  = data;
    @(negedge clk);
    rtr_in_valid = 1'b0;
    rtr_in_last  = 1'b0;
  endtask

  task automatic router_packet(input int tag, input int natoms);
    router_send(1'b0, descriptor_flit(tag, natoms, 0, {4{9'h1AB}}, 8'h77));
    router_send(1'b0, record_flit(tag, 1));
    router_send(1'b1, record_flit(tag, 2));
  endtask

  function automatic flit_t arrived_flit(input int tag, input int natoms, input int dest,
                                         input logic [35:0] entries, input logic [7:0] desc);
    flit_t f;
    f = descriptor_flit(tag, natoms, dest, entries, desc);
    f[63] = 1'b1;
    return f;
  endfunction

  function automatic logic [35:0] lowest_entries(input int first, input int count);
    logic [35:0] e;
    e = '0;
    for (int k = 0; k < count; k++) begin
      e[9*k +: 9] = 9'(first + k);
    end
    return e;
  endfunction

  // Reset and set-up of every case

  task automatic start_case(input bit router_first);
    rst_n = 1'b0;
    router_up = router_first;
    router_grant_left = 0;
    rtr_in_valid = 1'b0;
    rtr_in_last = 1'b0;
    rtr_in_data = '0;
    for (int s = 0; s < 4; s++) begin
      request_on[s] = 1'b0;
      request_dest[s] = 3'd0;
      request_count[s] = 3'd0;
      slice_free[s] = '1;
      slice_desc_free[s] = '1;
      give_delay[s] = 3;
      asks_seen[s] = 0;
      answers[s] = 0;
      expecting[s] = 1'b0;
      ask_cycle[s].delete();
      received[s].delete();
      received_cycle[s].delete();
    end
    router_received.delete();
    router_received_cycle.delete();
    s_up_valid = '0;
    s_up_last = '0;
    s_up_data = '0;
    case_failures = 0;
    repeat (16) @(negedge clk);
    if (rtr_out_up !== 1'b0 || rtr_in_credit !== 1'b0 || up_credit !== 4'd0) begin
      fail("a port accepts transfers during reset");
    end
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic end_case(input string name);
    if (case_failures == 0) begin
      $display("PASS %s", name);
      passes++;
    end else begin
      $display("FAIL %s (%0d errors)", name, case_failures);
      failures++;
    end
  endtask

  task automatic link_come_up();
    router_up = 1'b1;
    router_grant_left = 256;
    wait (router_credits > 0);
    @(negedge clk);
  endtask

  // Cases

  task automatic case_slice_move();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    flit_t f0;
    start_case(1'b0);
    repeat (8) @(negedge clk);
    slice_free[1][0] = 1'b0;
    request(0, 1, 3, grant, entries, desc);
    if (!grant || entries !== lowest_entries(1, 3) || desc !== 8'd0) begin
      fail($sformatf("move not granted as expected: grant %b entries %h desc %h", grant, entries, desc));
    end
    f0 = descriptor_flit(11, 3, 1, entries, desc);
    send_packet(0, f0, 11);
    expect_packet(1, f0, 11, 100);
    end_case("slice_move");
  endtask

  task automatic case_refusal();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    start_case(1'b0);
    repeat (8) @(negedge clk);
    slice_free[2] = 16'h0001;
    request(3, 2, 2, grant, entries, desc);
    if (grant) begin
      fail("full slice granted a reservation");
    end
    slice_free[2] = 16'hFFFF;
    slice_desc_free[2] = 4'h0;
    request(3, 2, 2, grant, entries, desc);
    if (grant) begin
      fail("slice without a descriptor granted a reservation");
    end
    request(3, 6, 2, grant, entries, desc);
    if (grant) begin
      fail("destination 6 granted");
    end
    request(3, 4, 2, grant, entries, desc);
    if (grant) begin
      fail("router granted while the link is down");
    end
    repeat (20) @(negedge clk);
    if (received[2].size() != 0 || router_received.size() != 0) begin
      fail("a refused request moved flits");
    end
    end_case("refusal");
  endtask

  task automatic case_router_departure();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    flit_t f0;
    start_case(1'b0);
    link_come_up();
    request(2, 4, 4, grant, entries, desc);
    if (!grant || entries !== 36'd0 || desc !== 8'd0) begin
      fail("router departure not granted");
    end
    f0 = descriptor_flit(22, 4, 4, 36'h0_0403_0201, 8'd5);
    send_packet(2, f0, 22);
    repeat (40) @(negedge clk);
    if (router_received.size() != 3) begin
      fail($sformatf("router received %0d flits", router_received.size()));
    end else begin
      logic [256:0] got;
      got = router_received.pop_front();
      if (got !== {1'b0, f0}) fail("router flit 0 differs");
      got = router_received.pop_front();
      if (got !== {1'b0, record_flit(22, 1)}) fail("router flit 1 differs");
      got = router_received.pop_front();
      if (got !== {1'b1, record_flit(22, 2)}) fail("router flit 2 differs");
    end
    // Two departures at once stream through the empty outbound buffer
    router_received_cycle.delete();
    request(0, 4, 2, grant, entries, desc);
    if (!grant) fail("first departure of the pair refused");
    request(1, 4, 2, grant, entries, desc);
    if (!grant) fail("second departure of the pair refused");
    fork
      send_packet(0, descriptor_flit(23, 2, 4, 36'd0, 8'd0), 23);
      send_packet(1, descriptor_flit(24, 2, 4, 36'd0, 8'd0), 24);
    join
    repeat (40) @(negedge clk);
    if (router_received_cycle.size() != 6) begin
      fail($sformatf("router received %0d flits of the pair", router_received_cycle.size()));
    end else begin
      $display("FIGURE outbound_pair_cycles %0d", router_received_cycle[5] - router_received_cycle[0] + 1);
      for (int p = 0; p < 2; p++) begin
        if (router_received_cycle[3*p+2] - router_received_cycle[3*p] != 2) begin
          fail("a departing packet did not leave a flit a cycle");
        end
      end
    end
    end_case("router_departure");
  endtask

  task automatic case_arrival_waits();
    int first_round;
    int second_round;
    start_case(1'b0);
    for (int s = 0; s < 4; s++) begin
      slice_free[s] = '0;
    end
    link_come_up();
    router_packet(33, 2);
    repeat (20) @(negedge clk);
    if (!inbound_busy) begin
      fail("inbound buffer not busy while the packet waits");
    end
    wait (asks_seen[0] + asks_seen[1] + asks_seen[2] + asks_seen[3] >= 8);
    @(negedge clk);
    first_round  = ask_cycle[3][0];
    second_round = ask_cycle[0][1];
    if (second_round - first_round < 16) begin
      fail($sformatf("second round of asks came %0d cycles after the first", second_round - first_round));
    end
    for (int s = 0; s < 4; s++) begin
      if (ask_cycle[s].size() < 2) fail($sformatf("slice %0d was not asked twice", s));
    end
    slice_free[3] = 16'h0030;
    expect_packet(3, arrived_flit(33, 2, 3, lowest_entries(4, 2), 8'd0), 33, 400);
    repeat (10) @(negedge clk);
    if (inbound_busy) begin
      fail("inbound buffer still busy after the packet landed");
    end
    end_case("arrival_waits");
  endtask

  task automatic case_link_order(input bit router_first);
    start_case(router_first);
    if (!router_first) begin
      repeat (5) @(negedge clk);
      if (link_up || rtr_in_credit) begin
        fail("link up before the router");
      end
      router_up = 1'b1;
    end
    router_grant_left = 256;
    // A flit in the first cycle that the router holds a credit
    wait (router_credits > 0);
    @(negedge clk);
    if (!link_up) begin
      fail("credit before link up");
    end
    router_packet(44, 2);
    expect_packet(0, arrived_flit(44, 2, 0, lowest_entries(0, 2), 8'd0), 44, 200);
    if (received_cycle[0].size() == 3) begin
      if (received_cycle[0][2] - received_cycle[0][0] != 2) begin
        fail("an arrival through the empty inbound buffer did not move a flit a cycle");
      end
    end
    received_cycle[0].delete();

    // Down in the middle of a packet, then up again
    router_send(1'b0, descriptor_flit(45, 2, 0, 36'd0, 8'd0));
    router_send(1'b0, record_flit(45, 1));
    repeat (4) @(negedge clk);
    router_up = 1'b0;
    repeat (6) @(negedge clk);
    if (inbound_busy) begin
      fail("inbound buffer not flushed while the link is down");
    end
    if (asks_seen[1] != 0 || asks_seen[2] != 0 || asks_seen[3] != 0 || asks_seen[0] != 1) begin
      fail("an incomplete packet was reserved");
    end
    router_up = 1'b1;
    wait (router_credits > 0);
    @(negedge clk);
    router_packet(46, 4);
    expect_packet(1, arrived_flit(46, 4, 1, lowest_entries(0, 4), 8'd0), 46, 200);
    end_case(router_first ? "link_router_first" : "link_reset_first");
  endtask

  task automatic case_burst();
    int first_in;
    int last_in;
    int accepted;
    int delivered;
    start_case(1'b0);
    link_come_up();
    wait (router_credits >= 30);
    @(negedge clk);
    first_in = cycle;
    for (int p = 0; p < 10; p++) begin
      router_packet(60 + p, 2);
    end
    last_in = cycle;
    accepted = last_in - first_in;
    $display("FIGURE inbound_burst_flits_per_cycle %0.2f", 30.0 / real'(accepted));
    if (accepted > 31) begin
      fail($sformatf("30-flit burst took %0d cycles", accepted));
    end
    for (int p = 0; p < 10; p++) begin
      int s;
      s = p % 4;
      expect_packet(s, arrived_flit(60 + p, 2, s, lowest_entries(2 * (p / 4), 2), 8'(p / 4)), 60 + p, 2000);
    end
    delivered = cycle - first_in;
    $display("FIGURE inbound_burst_delivery_cycles %0d", delivered);
    end_case("burst");
  endtask

  // Stale request: the request is still seen high for several cycles after its answer
  task automatic case_request_low();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    start_case(1'b0);
    repeat (8) @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      request(1, 0, 2, grant, entries, desc);
    end
    repeat (30) @(negedge clk);
    if (answers[1] != 3 || asks_seen[0] != 3) begin
      fail($sformatf("three requests gave %0d answers and %0d asks", answers[1], asks_seen[0]));
    end
    end_case("request_low");
  endtask

  // Link down while an arrival is being asked; the packet still lands whole
  task automatic case_keep_claimed();
    int timeout;
    start_case(1'b0);
    give_delay[2] = 8;
    for (int s = 0; s < 4; s++) begin
      slice_free[s] = '0;
    end
    slice_free[2] = 16'h00F0;
    link_come_up();
    router_packet(70, 2);
    router_send(1'b0, descriptor_flit(71, 2, 0, 36'd0, 8'd0));
    wait (asks_seen[2] == 1);
    @(negedge clk);
    router_up = 1'b0;
    repeat (4) @(negedge clk);
    router_up = 1'b1;
    // Credits return only once the buffer is empty
    timeout = 0;
    while (router_credits == 0 && timeout < 300) begin
      if (rtr_in_credit && inbound_busy) begin
        fail("credit returned while the inbound buffer still holds flits");
      end
      @(negedge clk);
      timeout++;
    end
    expect_packet(2, arrived_flit(70, 2, 2, lowest_entries(4, 2), 8'd0), 70, 400);
    if (router_credits == 0) begin
      fail("no credits after the link came back");
    end
    repeat (40) @(negedge clk);
    if (received[2].size() != 0 || inbound_busy) begin
      fail("the flit behind the reserved packet was not dropped");
    end
    end_case("keep_claimed");
  endtask

  // Link down after the first flit of an outbound packet
  task automatic case_tail_drop();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    logic [256:0] got;
    start_case(1'b0);
    router_up = 1'b1;
    router_grant_left = 1;
    wait (link_up);
    @(negedge clk);
    request(0, 4, 2, grant, entries, desc);
    send_packet(0, descriptor_flit(80, 2, 4, 36'd0, 8'd0), 80);
    request(0, 4, 2, grant, entries, desc);
    if (!grant) fail("second departure refused");
    send_packet(0, descriptor_flit(81, 2, 4, 36'd0, 8'd0), 81);
    repeat (20) @(negedge clk);
    router_up = 1'b0;
    router_received.delete();
    repeat (10) @(negedge clk);
    router_up = 1'b1;
    router_grant_left = 256;
    repeat (60) @(negedge clk);
    if (router_received.size() != 3) begin
      fail($sformatf("router received %0d flits after the link came back", router_received.size()));
    end else begin
      got = router_received.pop_front();
      if (got !== {1'b0, descriptor_flit(81, 2, 4, 36'd0, 8'd0)}) begin
        fail("router did not receive the next packet whole");
      end
    end
    end_case("tail_drop");
  endtask

  // Watchdog

  initial begin
    #(PERIOD * 60000);
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  initial begin
    string name;
    if ($test$plusargs("inject")) begin
      inject = 1'b1;
    end
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    if (name == "all" || name == "slice_move")        case_slice_move();
    if (name == "all" || name == "refusal")           case_refusal();
    if (name == "all" || name == "router_departure")  case_router_departure();
    if (name == "all" || name == "arrival_waits")     case_arrival_waits();
    if (name == "all" || name == "link_router_first") case_link_order(1'b1);
    if (name == "all" || name == "link_reset_first")  case_link_order(1'b0);
    if (name == "all" || name == "burst")             case_burst();
    if (name == "all" || name == "request_low")       case_request_low();
    if (name == "all" || name == "keep_claimed")      case_keep_claimed();
    if (name == "all" || name == "tail_drop")         case_tail_drop();
    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0 && passes > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  end

endmodule
