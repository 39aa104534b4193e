// Unit testbench of cab_rehome_top with simple slice and router models
`timescale 1ns / 1ps

module tb_cab_rehome_top;

  localparam real PERIOD  = 0.952;
  localparam int  ENTRIES = 16;
  localparam int  DESCS   = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] node_id = 4'd3;
  logic rehome_en = 1'b1;
  logic [3:0] slice_clear = 4'd0;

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
    .node_id        (node_id),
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

  typedef logic [255:0] flit_t;

  // Slice models: entries, descriptors, reservation answers and both streams

  logic [ENTRIES-1:0] slice_free [4];
  logic [DESCS-1:0]   slice_desc_free [4];
  int                 give_delay [4];
  int                 asks_seen [4];
  int                 ask_cycle [4][$];
  bit                 rx_stall [4];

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

    // rho_in: a four-flit buffer that drains every cycle unless the slice is stalled
    always @(posedge clk) begin
      if (!rst_n) begin
        rx_owed          <= 3'd4;
        s_down_credit[s] <= 1'b0;
      end else begin
        if (rx_stall[s]) begin
          s_down_credit[s] <= 1'b0;
          rx_owed          <= rx_owed + 3'(s_down_valid[s]);
        end else begin
          s_down_credit[s] <= rx_owed != 0;
          rx_owed          <= rx_owed - 3'(rx_owed != 0) + 3'(s_down_valid[s]);
        end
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
  int answer_cycle [4];
  bit expecting [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && s_ans_valid[s]) begin
        answers[s] = answers[s] + 1;
        answer_cycle[s] = cycle;
        if (!expecting[s]) begin
          fail($sformatf("slice %0d got an answer without a request", s));
        end
        expecting[s] = 1'b0;
      end
    end
  end

  task automatic request_wait(input int s, input int dest, input int count, input int limit,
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
    end while (!s_ans_valid[s] && timeout < limit);
    if (timeout >= limit) begin
      fail($sformatf("slice %0d got no answer", s));
    end
    grant   = s_ans_grant[s];
    entries = s_ans_entries[36*s +: 36];
    desc    = s_ans_desc[8*s +: 8];
    request_on[s] = 1'b0;
  endtask

  task automatic request(input int s, input int dest, input int count,
                         output logic grant, output logic [35:0] entries, output logic [7:0] desc);
    request_wait(s, dest, count, 400, grant, entries, desc);
  endtask

  function automatic int slice_credits(input int s);
    case (s)
      0: return g_slice[0].tx_credits;
      1: return g_slice[1].tx_credits;
      2: return g_slice[2].tx_credits;
      default: return g_slice[3].tx_credits;
    endcase
  endfunction

  // Flits of one slice are sent by one process at a time
  semaphore slice_port [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      slice_port[s] = new(1);
    end
  end

  task automatic send_flit(input int s, input logic last, input flit_t data);
    int timeout;
    timeout = 0;
    while (slice_credits(s) - int'(s_up_valid[s]) <= 0 && timeout < 2000) begin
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

  task automatic send_three(input int s, input flit_t f0, input flit_t f1, input flit_t f2);
    slice_port[s].get(1);
    send_flit(s, 1'b0, f0);
    send_flit(s, 1'b0, f1);
    send_flit(s, 1'b1, f2);
    slice_port[s].put(1);
  endtask

  // Packet contents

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

  function automatic logic [35:0] lowest_entries(input int first, input int count);
    logic [35:0] e;
    e = '0;
    for (int k = 0; k < count; k++) begin
      e[9*k +: 9] = 9'(first + k);
    end
    return e;
  endfunction

  // Atom 0 far from the origin, so a packet built from anything else shows
  function automatic logic [127:0] atom_record(input int id);
    return {8'h01, 24'(id), 32'(32'h7000_0000 + id), 32'(32'h8100_0000 - id), 32'(32'h4400_0000 + 3 * id)};
  endfunction

  function automatic flit_t atoms_flit(input int id, input int first);
    return {atom_record(id + first + 1), atom_record(id + first)};
  endfunction

  // A cluster of the slice, as its copy (mark set) or its move to the router
  function automatic flit_t cluster_flit(input int id, input int natoms, input bit copy);
    flit_t f;
    f = descriptor_flit(id, natoms, 4, lowest_entries(id % 100, natoms), 8'd0);
    f[51] = copy;
    if (!copy) begin
      f[35:0] = '0;
    end
    return f;
  endfunction

  task automatic slice_copy(input int s, input int id, input int natoms);
    send_three(s, cluster_flit(id, natoms, 1'b1), atoms_flit(id, 0), atoms_flit(id, 2));
  endtask

  task automatic slice_departure(input int s, input int id, input int natoms);
    send_three(s, cluster_flit(id, natoms, 1'b0), atoms_flit(id, 0), atoms_flit(id, 2));
  endtask

  // Header of the links between nodes
  function automatic flit_t header(input int kind, input bit grant, input bit tag, input int slice,
                                   input int node, input int sender, input logic [40:0] low);
    flit_t f;
    f = '0;
    f[40:0]  = low;
    f[43:41] = 3'(kind);
    f[44]    = grant;
    f[45]    = tag;
    f[47:46] = 2'(slice);
    f[51:48] = 4'(node);
    f[55:52] = 4'(sender);
    f[62:60] = 3'd4;
    return f;
  endfunction

  // What this node sends for a slice's cluster
  function automatic flit_t expected_request(input int kind, input bit tag, input int s, input int id, input int natoms);
    flit_t f;
    f = header(kind, 1'b0, tag, s, int'(node_id), 0, cluster_flit(id, natoms, 1'b1)[40:0]);
    f[191:64] = atom_record(id);
    return f;
  endfunction

  function automatic flit_t expected_move(input bit tag, input int s, input int id, input int natoms, input int sender);
    flit_t f;
    f = cluster_flit(id, natoms, 1'b0);
    f[63:0] = header(0, 1'b0, tag, s, int'(node_id), sender, cluster_flit(id, natoms, 1'b1)[40:0])[63:0];
    return f;
  endfunction

  // What another node sends
  function automatic flit_t remote_flit(input int kind, input bit grant, input int node, input int slice,
                                        input bit tag, input int natoms, input int id, input int sender);
    flit_t f;
    f = header(kind, grant, tag, slice, node, sender, {2'(natoms - 1), 3'(natoms), lowest_entries(300 + id % 100, natoms)});
    f[191:64] = atom_record(id);
    return f;
  endfunction

  function automatic flit_t remote_move_flit(input int node, input int slice, input bit tag,
                                             input int natoms, input int id, input int dest_node);
    flit_t f;
    f = descriptor_flit(id, natoms, 4, 36'd0, 8'd0);
    f[63:0] = remote_flit(0, 1'b0, node, slice, tag, natoms, id, dest_node)[63:0];
    return f;
  endfunction

  // Flit 0 as the destination slice must see it
  function automatic flit_t landed_flit(input int node, input int slice, input bit tag, input int natoms,
                                        input int id, input int dest_node, input int dest,
                                        input logic [35:0] entries, input logic [7:0] desc);
    flit_t f;
    f = remote_move_flit(node, slice, tag, natoms, id, dest_node);
    f[35:0]  = entries;
    f[51:41] = '0;
    f[59:52] = desc;
    f[62:60] = 3'(dest);
    f[63]    = 1'b1;
    return f;
  endfunction

  function automatic flit_t release_flit(input int dest, input int natoms, input logic [35:0] entries,
                                         input logic [7:0] desc);
    flit_t f;
    f = '0;
    f[35:0]  = entries;
    f[38:36] = 3'(natoms);
    f[51]    = 1'b1;
    f[59:52] = desc;
    f[62:60] = 3'(dest);
    return f;
  endfunction

  task automatic expect_flits(input int s, input flit_t f0, input flit_t f1, input flit_t f2, input int wait_cycles);
    int timeout;
    flit_t expected [3];
    expected[0] = f0;
    expected[1] = f1;
    expected[2] = f2;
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
      received[s].delete();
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

  task automatic expect_packet(input int s, input flit_t f0, input int tag, input int wait_cycles);
    expect_flits(s, f0, record_flit(tag, 1), record_flit(tag, 2), wait_cycles);
  endtask

  // Router model

  typedef struct packed {
    flit_t data;
    logic  last;
    int    due;
  } router_flit_t;

  typedef struct packed {
    flit_t f0;
    flit_t f1;
    flit_t f2;
    int    kind;
    int    cycle;
  } packet_t;

  router_flit_t to_dut [$];
  int           router_credits;
  int           router_grant_left;
  logic         router_up;
  packet_t      out_packets [$];
  packet_t      building;
  int           building_flits;
  int           router_flits_cycle [$];

  // Another node: answers requests and confirms cancels as set
  int remote_node;
  bit remote_answer;
  bit remote_grant;
  int remote_delay;
  bit remote_done;

  assign rtr_in_up = router_up;

  always @(posedge clk) begin
    if (!(router_up && rtr_out_up)) begin
      router_credits <= 0;
    end else begin
      router_credits <= router_credits + int'(rtr_in_credit) - int'(rtr_in_valid);
    end
  end

  task automatic to_router_queue(input flit_t data, input logic last, input int delay);
    router_flit_t r;
    r.data = data;
    r.last = last;
    r.due  = cycle + delay;
    to_dut.push_back(r);
  endtask

  task automatic remote_send(input flit_t data);
    to_router_queue(data, 1'b1, 0);
  endtask

  task automatic remote_move(input int node, input int slice, input bit tag, input int natoms,
                             input int id, input int dest_node);
    to_router_queue(remote_move_flit(node, slice, tag, natoms, id, dest_node), 1'b0, 0);
    to_router_queue(record_flit(id, 1), 1'b0, 0);
    to_router_queue(record_flit(id, 2), 1'b1, 0);
  endtask

  function automatic void respond(input packet_t p);
    router_flit_t r;
    r.last = 1'b1;
    r.due  = cycle + remote_delay;
    if (p.kind == 1 && remote_answer) begin
      r.data        = p.f0;
      r.data[43:41] = 3'd2;
      r.data[44]    = remote_grant;
      r.data[55:52] = 4'(remote_node);
      to_dut.push_back(r);
    end
    if (p.kind == 3 && remote_done) begin
      r.data        = p.f0;
      r.data[43:41] = 3'd4;
      r.data[55:52] = 4'(remote_node);
      to_dut.push_back(r);
    end
  endfunction

  // One flit a cycle while the router holds a credit. The router keeps a packet until
  // its last flit has been taken and after a drop sends it whole again; a flit is taken
  // only if rtr_in_up is high when the block samples it.
  router_flit_t on_wire;
  bit           on_wire_valid;
  router_flit_t kept [$];
  int           cut_flit;
  int           resent_packets;

  initial begin
    rtr_in_valid = 1'b0;
    rtr_in_last  = 1'b0;
    rtr_in_data  = '0;
    on_wire_valid = 1'b0;
    forever begin
      @(negedge clk);
      rtr_in_valid = 1'b0;
      rtr_in_last  = 1'b0;
      on_wire_valid = 1'b0;
      if (router_up && rtr_out_up && router_credits > 0 && to_dut.size() > 0 && to_dut[0].due <= cycle) begin
        router_flit_t r;
        r = to_dut.pop_front();
        rtr_in_valid = 1'b1;
        rtr_in_last  = r.last;
        rtr_in_data  = r.data;
        on_wire       = r;
        on_wire_valid = 1'b1;
        // A drop in the cycle of the chosen flit of a packet, which the block must not take
        if (cut_flit >= 0 && kept.size() == cut_flit) begin
          cut_flit = -1;
          fork
            drop_link(3);
          join_none
        end
      end
    end
  end

  always @(posedge clk) begin
    if (on_wire_valid) begin
      kept.push_back(on_wire);
      if (router_up && rtr_out_up && on_wire.last) begin
        kept.delete();
      end
    end
    if (!(router_up && rtr_out_up) && kept.size() > 0) begin
      for (int k = kept.size() - 1; k >= 0; k--) begin
        to_dut.push_front(kept[k]);
      end
      kept.delete();
      resent_packets++;
    end
  end

  // rtr_in_up low for the given cycles, then up with the router's full depth of credits
  task automatic drop_link(input int cycles);
    router_up = 1'b0;
    repeat (cycles) @(negedge clk);
    router_up = 1'b1;
    router_grant_left = 256;
  endtask

  // The router returns up to router_grant_left credits, one every router_credit_gap + 1
  // cycles, and frames what it receives by the kind in each first flit. It drops flits
  // that it samples while rtr_in_up is low and a packet cut by a drop.
  int router_credit_gap;
  int credit_wait;
  int down_cycles;
  int window_flits;

  always @(posedge clk) begin
    if (!router_up) begin
      down_cycles++;
      if (rtr_out_valid) begin
        window_flits++;
        if (down_cycles > 2) begin
          fail($sformatf("flit on rtr_out_ %0d cycles after rtr_in_up fell", down_cycles));
        end
      end
    end else begin
      down_cycles = 0;
    end
  end

  always @(posedge clk) begin
    if (!(router_up && rtr_out_up)) begin
      rtr_out_credit <= 1'b0;
      building_flits = 0;
      credit_wait = 0;
    end else begin
      rtr_out_credit <= router_grant_left > 0 && credit_wait == 0;
      if (router_grant_left > 0 && credit_wait == 0) begin
        router_grant_left = router_grant_left - 1;
        credit_wait = router_credit_gap;
      end else if (credit_wait > 0) begin
        credit_wait--;
      end
      if (rtr_out_valid) begin
        int length;
        router_flits_cycle.push_back(cycle);
        if (building_flits == 0) begin
          building.f0    = rtr_out_data;
          building.f1    = '0;
          building.f2    = '0;
          building.kind  = int'(rtr_out_data[43:41]);
          building.cycle = cycle;
        end else if (building_flits == 1) begin
          building.f1 = rtr_out_data;
        end else begin
          building.f2 = rtr_out_data;
        end
        building_flits++;
        length = building.kind == 0 ? 3 : 1;
        if (rtr_out_last !== (building_flits == length)) begin
          fail($sformatf("router flit %0d of a kind %0d packet has last = %b", building_flits, building.kind, rtr_out_last));
        end
        if (building_flits == length) begin
          out_packets.push_back(building);
          respond(building);
          building_flits = 0;
        end
      end
    end
  end

  task automatic next_out(input int kind, input int limit, output packet_t p);
    int timeout;
    timeout = 0;
    while (out_packets.size() == 0 && timeout < limit) begin
      @(negedge clk);
      timeout++;
    end
    if (out_packets.size() == 0) begin
      fail($sformatf("no packet of kind %0d reached the router", kind));
      p = '0;
      p.kind = -1;
      return;
    end
    p = out_packets.pop_front();
    if (p.kind != kind) begin
      fail($sformatf("router received kind %0d, expected %0d (%h)", p.kind, kind, p.f0[63:0]));
    end
  endtask

  task automatic expect_out(input int kind, input flit_t f0, input int limit);
    packet_t p;
    next_out(kind, limit, p);
    if (p.kind == kind && p.f0 !== f0) begin
      fail($sformatf("kind %0d packet differs: got %h expected %h, record %h expected %h",
                     kind, p.f0[63:0], f0[63:0], p.f0[191:64], f0[191:64]));
    end
  endtask

  task automatic expect_nothing(input int cycles);
    repeat (cycles) @(negedge clk);
    if (out_packets.size() != 0) begin
      fail($sformatf("router received an unexpected kind %0d packet %h", out_packets[0].kind, out_packets[0].f0[63:0]));
      out_packets.delete();
    end
    for (int s = 0; s < 4; s++) begin
      if (received[s].size() != 0) begin
        fail($sformatf("slice %0d received %0d unexpected flits", s, received[s].size()));
        received[s].delete();
      end
    end
  endtask

  // The outbound places held, the outbound buffer and every requester are back at rest
  task automatic expect_rest();
    if (dut.u_reservation.held != 6'd0) begin
      fail($sformatf("%0d outbound places still held", dut.u_reservation.held));
    end
    if (dut.outbound_count != 9'd0) begin
      fail($sformatf("%0d flits still kept in the outbound buffer", dut.outbound_count));
    end
    for (int s = 0; s < 4; s++) begin
      if (dut.u_reservation.state[s] != 0) begin
        fail($sformatf("requester %0d not idle", s));
      end
    end
  endtask

  function automatic int asks_total();
    return asks_seen[0] + asks_seen[1] + asks_seen[2] + asks_seen[3];
  endfunction

  // Reset and set-up of every case

  task automatic start_case(input bit router_first);
    rst_n = 1'b0;
    router_up = router_first;
    router_grant_left = 0;
    node_id = 4'd3;
    rehome_en = 1'b1;
    slice_clear = 4'd0;
    remote_node = 9;
    remote_answer = 1'b1;
    remote_grant = 1'b1;
    remote_delay = 20;
    remote_done = 1'b1;
    to_dut.delete();
    kept.delete();
    cut_flit = -1;
    resent_packets = 0;
    router_credit_gap = 0;
    window_flits = 0;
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
      rx_stall[s] = 1'b0;
      ask_cycle[s].delete();
      received[s].delete();
      received_cycle[s].delete();
    end
    out_packets.delete();
    router_flits_cycle.delete();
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
    while (!(router_credits > 0)) @(negedge clk);
    @(negedge clk);
  endtask

  // Cases inside the node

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
    send_three(0, f0, record_flit(11, 1), record_flit(11, 2));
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
    expect_nothing(20);
    end_case("refusal");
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

  // Source side of moves between nodes

  // A request with its copy's atom 0, the grant, and the move with the built header
  task automatic case_router_move();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    packet_t p;
    start_case(1'b0);
    link_come_up();
    for (int round = 0; round < 2; round++) begin
      int id;
      id = 40 + 10 * round;
      slice_copy(2, id, 3 - round);
      request(2, 4, 3 - round, grant, entries, desc);
      if (grant !== 1'b1 || entries !== 36'd0 || desc !== 8'd0) begin
        fail($sformatf("router move not granted: grant %b", grant));
      end
      expect_out(1, expected_request(1, 1'(round), 2, id, 3 - round), 10);
      slice_departure(2, id, 3 - round);
      next_out(0, 100, p);
      if (p.f0 !== expected_move(1'(round), 2, id, 3 - round, 9)) begin
        fail($sformatf("move flit 0 differs: got %h expected %h", p.f0[63:0], expected_move(1'(round), 2, id, 3 - round, 9)));
      end
      if (p.f1 !== atoms_flit(id, 0) || p.f2 !== atoms_flit(id, 2)) begin
        fail("move flits 1 and 2 differ");
      end
    end
    expect_nothing(20);
    expect_rest();
    end_case("router_move");
  endtask

  // A refusal from the other node, a refusal at once with the link down, then a request
  // that carries its own copy and not the one used up by the refusal
  task automatic case_router_refusal();
    int asked;
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    start_case(1'b0);
    link_come_up();
    remote_grant = 1'b0;
    slice_copy(1, 60, 2);
    request(1, 4, 2, grant, entries, desc);
    if (grant !== 1'b0) begin
      fail("a refused request was granted");
    end
    expect_out(1, expected_request(1, 1'b0, 1, 60, 2), 10);

    router_up = 1'b0;
    repeat (4) @(negedge clk);
    slice_copy(1, 61, 2);
    asked = cycle;
    request(1, 4, 2, grant, entries, desc);
    if (grant !== 1'b0 || cycle - asked > 20) begin
      fail("request with the link down not refused at once");
    end

    remote_grant = 1'b1;
    link_come_up();
    slice_copy(1, 62, 4);
    request(1, 4, 4, grant, entries, desc);
    if (grant !== 1'b1) begin
      fail("request after the refusals not granted");
    end
    expect_out(1, expected_request(1, 1'b1, 1, 62, 4), 10);
    slice_departure(1, 62, 4);
    expect_out(0, expected_move(1'b1, 1, 62, 4, 9), 100);
    expect_nothing(20);
    expect_rest();
    end_case("router_refusal");
  endtask

  // A copy held at the crossbar input behind a move to a slice whose output is busy
  task automatic case_copy_behind_move();
    bit finished = 1'b0;
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    logic router_grant;
    start_case(1'b0);
    link_come_up();
    rx_stall[1] = 1'b1;
    for (int k = 0; k < 2; k++) begin
      automatic int packet = k;
      request(2, 1, 2, grant, entries, desc);
      fork
        send_three(2, descriptor_flit(20 + packet, 2, 1, lowest_entries(2 * packet, 2), 8'(packet)),
                   record_flit(20 + packet, 1), record_flit(20 + packet, 2));
      join_none
    end
    request(0, 1, 2, grant, entries, desc);
    fork
      begin
        send_three(0, descriptor_flit(30, 2, 1, lowest_entries(4, 2), 8'd2), record_flit(30, 1), record_flit(30, 2));
        slice_copy(0, 140, 3);
      end
      begin
        request(0, 4, 3, router_grant, entries, desc);
        finished = 1'b1;
      end
    join_none
    repeat (100) @(negedge clk);
    if (out_packets.size() != 0 || answers[0] != 1) begin
      fail("the router request was served before its copy was taken");
    end
    rx_stall[1] = 1'b0;
    while (!finished) @(negedge clk);
    if (router_grant !== 1'b1) begin
      fail("the request behind the move was not granted");
    end
    for (int k = 0; k < 2; k++) begin
      expect_packet(1, descriptor_flit(20 + k, 2, 1, lowest_entries(2 * k, 2), 8'(k)), 20 + k, 100);
    end
    expect_packet(1, descriptor_flit(30, 2, 1, lowest_entries(4, 2), 8'd2), 30, 100);
    expect_out(1, expected_request(1, 1'b0, 0, 140, 3), 10);
    slice_departure(0, 140, 3);
    expect_out(0, expected_move(1'b0, 0, 140, 3, 9), 100);

    // Refused at once for want of the link, then the next cluster asks with its own copy
    router_up = 1'b0;
    repeat (4) @(negedge clk);
    slice_copy(0, 150, 2);
    request(0, 4, 2, grant, entries, desc);
    if (grant !== 1'b0) begin
      fail("request with the link down granted");
    end
    link_come_up();
    slice_copy(0, 160, 2);
    request(0, 4, 2, grant, entries, desc);
    expect_out(1, expected_request(1, 1'b1, 0, 160, 2), 10);
    slice_departure(0, 160, 2);
    expect_out(0, expected_move(1'b1, 0, 160, 2, 9), 100);
    expect_nothing(20);
    expect_rest();
    end_case("copy_behind_move");
  endtask

  // No answer: the slice is refused 4096 cycles after the request left, the cancel is
  // sent, sent again after another 4096 cycles, a late grant is dropped, and the done
  // frees the requester
  task automatic case_timeout();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    packet_t request_packet;
    packet_t cancel_packet;
    packet_t again_packet;
    flit_t late;
    start_case(1'b0);
    link_come_up();
    remote_answer = 1'b0;
    remote_done = 1'b0;
    slice_copy(0, 70, 2);
    request_wait(0, 4, 2, 6000, grant, entries, desc);
    if (grant !== 1'b0) begin
      fail("timed-out request granted");
    end
    next_out(1, 10, request_packet);
    next_out(3, 50, cancel_packet);
    $display("FIGURE timeout_request_to_cancel_cycles %0d", cancel_packet.cycle - request_packet.cycle);
    if (cancel_packet.cycle - request_packet.cycle < 4096 || cancel_packet.cycle - request_packet.cycle > 4110) begin
      fail($sformatf("cancel %0d cycles after the request", cancel_packet.cycle - request_packet.cycle));
    end
    if (cancel_packet.f0 !== expected_request(3, 1'b0, 0, 70, 2)) begin
      fail($sformatf("cancel differs: %h", cancel_packet.f0[63:0]));
    end
    next_out(3, 4200, again_packet);
    if (again_packet.f0 !== cancel_packet.f0 || again_packet.cycle - cancel_packet.cycle < 4096) begin
      fail("cancel not sent again as it was after 4096 cycles");
    end

    // An answer to the cancelled request is dropped, even a grant
    late = expected_request(2, 1'b0, 0, 70, 2);
    late[44] = 1'b1;
    late[55:52] = 4'd9;
    remote_send(late);
    expect_nothing(60);
    if (answers[0] != 1) begin
      fail("the slice saw an answer to its cancelled request");
    end

    // The done ends the cancel, and the next request carries the other tag
    late[43:41] = 3'd4;
    late[44] = 1'b0;
    remote_send(late);
    repeat (30) @(negedge clk);
    remote_answer = 1'b1;
    remote_done = 1'b1;
    slice_copy(0, 71, 2);
    request(0, 4, 2, grant, entries, desc);
    if (grant !== 1'b1) begin
      fail("request after the done not granted");
    end
    expect_out(1, expected_request(1, 1'b1, 0, 71, 2), 10);
    slice_departure(0, 71, 2);
    expect_out(0, expected_move(1'b1, 0, 71, 2, 9), 100);
    expect_nothing(20);
    expect_rest();
    end_case("timeout");
  endtask

  // The grant reaches the inbound head around the cycle in which the timer expires
  // With a delay of 4091 cycles from the request reaching the router, offset 0 brings
  // the grant to the inbound head in the cycle in which the count reaches 4096. The
  // monitor counts that meeting, so a change of latency fails the case.
  int collisions;

  always @(posedge clk) begin
    if (rst_n && dut.u_reservation.answer_take[0] && dut.u_reservation.g_requester[0].expired) begin
      collisions++;
    end
  end

  task automatic case_answer_wins(input int offset);
    bit finished = 1'b0;
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    packet_t request_packet;
    packet_t p;
    flit_t answer;
    start_case(1'b0);
    link_come_up();
    remote_answer = 1'b0;
    slice_copy(0, 77, 2);
    fork
      begin
        request_wait(0, 4, 2, 6000, grant, entries, desc);
        finished = 1'b1;
      end
    join_none
    next_out(1, 20, request_packet);
    answer = request_packet.f0;
    answer[43:41] = 3'd2;
    answer[44] = 1'b1;
    answer[55:52] = 4'd9;
    to_router_queue(answer, 1'b1, 4091 + offset);
    while (!finished) @(negedge clk);
    if (grant) begin
      slice_departure(0, 77, 2);
      expect_out(0, expected_move(1'b0, 0, 77, 2, 9), 100);
    end else begin
      next_out(3, 100, p);
    end
    expect_nothing(40);
    if (answers[0] != 1) begin
      fail($sformatf("the slice saw %0d answers", answers[0]));
    end
    if (!grant) begin
      // The cancel's done lets the requester rest
      repeat (60) @(negedge clk);
    end
    expect_rest();
    if (grant !== (offset <= 0)) begin
      fail($sformatf("grant %b with the answer %0d cycles from the timeout", grant, offset));
    end
    end_case($sformatf("answer_wins_%0d", offset));
  endtask

  // Destination side of moves between nodes

  // Moves from node 9 slice 3 tag 1 and from node 15 slice 2 reach slices with the
  // header cleared; a move without its reservation or for another node is dropped
  task automatic case_high_nodes();
    flit_t f;
    start_case(1'b0);
    link_come_up();
    remote_send(remote_flit(1, 1'b0, 9, 3, 1'b1, 3, 80, 0));
    f = remote_flit(2, 1'b1, 9, 3, 1'b1, 3, 80, 3);
    expect_out(2, f, 100);
    remote_move(9, 3, 1'b1, 3, 80, 3);
    expect_flits(0, landed_flit(9, 3, 1'b1, 3, 80, 3, 0, lowest_entries(0, 3), 8'd0),
                 record_flit(80, 1), record_flit(80, 2), 100);
    remote_move(9, 3, 1'b1, 3, 80, 3);
    expect_nothing(60);

    node_id = 4'd8;
    remote_send(remote_flit(1, 1'b0, 15, 2, 1'b0, 2, 81, 0));
    expect_out(2, remote_flit(2, 1'b1, 15, 2, 1'b0, 2, 81, 8), 100);
    remote_move(15, 2, 1'b0, 2, 81, 7);
    expect_nothing(60);
    remote_move(15, 2, 1'b0, 2, 81, 8);
    expect_flits(1, landed_flit(15, 2, 1'b0, 2, 81, 8, 1, lowest_entries(0, 2), 8'd0),
                 record_flit(81, 1), record_flit(81, 2), 100);

    // With rehoming off every request is refused and no slice is asked
    rehome_en = 1'b0;
    remote_send(remote_flit(1, 1'b0, 4, 0, 1'b0, 2, 82, 0));
    expect_out(2, remote_flit(2, 1'b0, 4, 0, 1'b0, 2, 82, 8), 100);
    if (asks_total() != 2) begin
      fail($sformatf("%0d asks, expected 2", asks_total()));
    end
    expect_nothing(20);
    end_case("high_nodes");
  endtask

  // A cancel that matches releases the reservation to its slice; every cancel gets a done
  task automatic case_cancel();
    start_case(1'b0);
    link_come_up();
    remote_send(remote_flit(1, 1'b0, 5, 1, 1'b0, 2, 90, 0));
    expect_out(2, remote_flit(2, 1'b1, 5, 1, 1'b0, 2, 90, 3), 100);
    remote_send(remote_flit(3, 1'b0, 5, 1, 1'b0, 2, 91, 0));
    expect_out(4, remote_flit(4, 1'b0, 5, 1, 1'b0, 2, 91, 3), 100);
    expect_nothing(20);
    remote_send(remote_flit(3, 1'b0, 5, 1, 1'b0, 2, 90, 0));
    expect_flits(0, release_flit(0, 2, lowest_entries(0, 2), 8'd0), '0, '0, 100);
    expect_out(4, remote_flit(4, 1'b0, 5, 1, 1'b0, 2, 90, 3), 100);
    remote_move(5, 1, 1'b0, 2, 90, 3);
    expect_nothing(60);
    end_case("cancel");
  endtask

  // A requester that asks again takes over its reservation: the same entries for the
  // same natoms, otherwise a release and a new reservation
  task automatic case_takeover();
    start_case(1'b0);
    link_come_up();
    remote_send(remote_flit(1, 1'b0, 6, 0, 1'b0, 3, 100, 0));
    expect_out(2, remote_flit(2, 1'b1, 6, 0, 1'b0, 3, 100, 3), 100);
    remote_send(remote_flit(1, 1'b0, 6, 0, 1'b1, 3, 101, 0));
    expect_out(2, remote_flit(2, 1'b1, 6, 0, 1'b1, 3, 101, 3), 100);
    if (asks_total() != 1) begin
      fail($sformatf("takeover with the same natoms asked %0d times", asks_total()));
    end
    remote_move(6, 0, 1'b1, 3, 101, 3);
    expect_flits(0, landed_flit(6, 0, 1'b1, 3, 101, 3, 0, lowest_entries(0, 3), 8'd0),
                 record_flit(101, 1), record_flit(101, 2), 100);

    remote_send(remote_flit(1, 1'b0, 6, 0, 1'b0, 3, 102, 0));
    expect_out(2, remote_flit(2, 1'b1, 6, 0, 1'b0, 3, 102, 3), 100);
    remote_send(remote_flit(1, 1'b0, 6, 0, 1'b1, 2, 103, 0));
    expect_flits(1, release_flit(1, 3, lowest_entries(0, 3), 8'd0), '0, '0, 100);
    expect_out(2, remote_flit(2, 1'b1, 6, 0, 1'b1, 2, 103, 3), 100);
    if (asks_total() != 3 || asks_seen[2] != 1) begin
      fail($sformatf("takeover with another natoms: %0d asks", asks_total()));
    end
    remote_move(6, 0, 1'b1, 2, 103, 3);
    expect_flits(2, landed_flit(6, 0, 1'b1, 2, 103, 3, 2, lowest_entries(0, 2), 8'd0),
                 record_flit(103, 1), record_flit(103, 2), 100);
    expect_nothing(20);
    end_case("takeover");
  endtask

  // Eight requesters fill the table, a ninth is refused until one is cancelled; a slice
  // clear ends the reservations on that slice
  task automatic case_table_full();
    start_case(1'b0);
    link_come_up();
    for (int n = 1; n <= 8; n++) begin
      remote_send(remote_flit(1, 1'b0, n, 0, 1'b0, 2, 110 + n, 0));
      expect_out(2, remote_flit(2, 1'b1, n, 0, 1'b0, 2, 110 + n, 3), 100);
    end
    remote_send(remote_flit(1, 1'b0, 12, 0, 1'b0, 2, 120, 0));
    expect_out(2, remote_flit(2, 1'b0, 12, 0, 1'b0, 2, 120, 3), 100);
    if (asks_total() != 8) begin
      fail($sformatf("%0d asks for nine requesters", asks_total()));
    end
    remote_send(remote_flit(3, 1'b0, 1, 0, 1'b0, 2, 111, 0));
    expect_flits(0, release_flit(0, 2, lowest_entries(0, 2), 8'd0), '0, '0, 100);
    expect_out(4, remote_flit(4, 1'b0, 1, 0, 1'b0, 2, 111, 3), 100);
    remote_send(remote_flit(1, 1'b0, 12, 0, 1'b0, 2, 120, 0));
    expect_out(2, remote_flit(2, 1'b1, 12, 0, 1'b0, 2, 120, 3), 100);

    // Node 2's reservation is on slice 1; after the clear it asks a slice again
    @(negedge clk);
    slice_clear = 4'b0010;
    @(negedge clk);
    slice_clear = 4'b0000;
    remote_send(remote_flit(1, 1'b0, 2, 0, 1'b1, 2, 112, 0));
    expect_out(2, remote_flit(2, 1'b1, 2, 0, 1'b1, 2, 112, 3), 100);
    if (asks_total() != 10) begin
      fail($sformatf("a cleared reservation was taken over (%0d asks)", asks_total()));
    end
    expect_nothing(20);
    end_case("table_full");
  endtask

  // A grant that matches no request goes back as a cancel; a refusal or a done that
  // matches nothing is dropped
  task automatic case_stray_answers();
    flit_t f;
    start_case(1'b0);
    link_come_up();
    f = header(2, 1'b1, 1'b0, 2, 3, 9, {2'd1, 3'd2, 36'h1_2345_6789});
    f[191:64] = atom_record(123);
    remote_send(f);
    f[43:41] = 3'd3;
    f[44] = 1'b0;
    f[55:52] = 4'd0;
    expect_out(3, f, 100);
    f = header(2, 1'b0, 1'b0, 2, 3, 9, {2'd1, 3'd2, 36'h1_2345_6789});
    remote_send(f);
    f[43:41] = 3'd4;
    remote_send(f);
    f[43:41] = 3'd6;
    remote_send(f);
    expect_nothing(60);
    end_case("stray_answers");
  endtask

  // Link drop with a request being asked, a whole move with its reservation, a request
  // and a cut move in the inbound buffer. The router sends the cut move whole again after
  // the drop, and with no reservation here it is dropped.
  task automatic case_link_drop();
    int timeout;
    start_case(1'b0);
    link_come_up();
    remote_send(remote_flit(1, 1'b0, 9, 1, 1'b0, 2, 130, 0));
    expect_out(2, remote_flit(2, 1'b1, 9, 1, 1'b0, 2, 130, 3), 100);
    for (int s = 0; s < 4; s++) begin
      give_delay[s] = 8;
    end
    remote_send(remote_flit(1, 1'b0, 10, 0, 1'b0, 2, 131, 0));
    remote_move(9, 1, 1'b0, 2, 130, 3);
    remote_send(remote_flit(1, 1'b0, 11, 0, 1'b0, 2, 132, 0));
    to_router_queue(remote_move_flit(9, 2, 1'b0, 2, 133, 3), 1'b0, 0);
    to_router_queue(record_flit(133, 1), 1'b0, 60);
    to_router_queue(record_flit(133, 2), 1'b1, 60);
    while (!(asks_total() == 2)) @(negedge clk);
    while (!(to_dut.size() == 2)) @(negedge clk);
    @(negedge clk);
    if (dut.u_reservation.head_state != 3'd3) begin
      fail("the request was not being asked at the drop");
    end
    router_up = 1'b0;
    repeat (4) @(negedge clk);
    router_up = 1'b1;
    router_grant_left = 256;
    timeout = 0;
    while (router_credits == 0 && timeout < 300) begin
      if (rtr_in_credit && inbound_busy) begin
        fail("credit returned while the inbound buffer still holds flits");
      end
      @(negedge clk);
      timeout++;
    end
    expect_flits(0, landed_flit(9, 1, 1'b0, 2, 130, 3, 0, lowest_entries(0, 2), 8'd0),
                 record_flit(130, 1), record_flit(130, 2), 100);
    expect_out(2, remote_flit(2, 1'b1, 10, 0, 1'b0, 2, 131, 3), 100);
    if (asks_total() != 2) begin
      fail($sformatf("%0d asks: a packet behind the drop was served", asks_total()));
    end
    if (router_credits == 0 || inbound_busy) begin
      fail("no credits or a busy inbound buffer after the drain");
    end

    // The first packet after the drain is framed from its own first flit
    remote_send(remote_flit(1, 1'b0, 12, 0, 1'b0, 2, 134, 0));
    expect_out(2, remote_flit(2, 1'b1, 12, 0, 1'b0, 2, 134, 3), 100);
    expect_nothing(40);
    end_case("link_drop");
  endtask

  // Link order and the flit rate through the empty inbound buffer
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
    remote_send(remote_flit(1, 1'b0, 9, 0, 1'b0, 2, 44, 0));
    while (!(router_credits > 0)) @(negedge clk);
    @(negedge clk);
    if (!link_up) begin
      fail("credit before link up");
    end
    expect_out(2, remote_flit(2, 1'b1, 9, 0, 1'b0, 2, 44, 3), 100);
    remote_move(9, 0, 1'b0, 2, 44, 3);
    expect_flits(0, landed_flit(9, 0, 1'b0, 2, 44, 3, 0, lowest_entries(0, 2), 8'd0),
                 record_flit(44, 1), record_flit(44, 2), 100);
    if (received_cycle[0].size() == 3) begin
      if (received_cycle[0][2] - received_cycle[0][0] != 2) begin
        fail("an arrival through the empty inbound buffer did not move a flit a cycle");
      end
    end
    expect_nothing(20);
    end_case(router_first ? "link_router_first" : "link_reset_first");
  endtask

  // Eight reservations, then their moves as one 24-flit burst
  task automatic case_burst();
    int first_in;
    int accepted;
    start_case(1'b0);
    link_come_up();
    for (int n = 0; n < 8; n++) begin
      remote_send(remote_flit(1, 1'b0, n, 1, 1'b0, 2, 60 + n, 0));
      expect_out(2, remote_flit(2, 1'b1, n, 1, 1'b0, 2, 60 + n, 3), 100);
    end
    while (!(router_credits >= 24)) @(negedge clk);
    @(negedge clk);
    first_in = cycle;
    for (int n = 0; n < 8; n++) begin
      remote_move(n, 1, 1'b0, 2, 60 + n, 3);
    end
    while (!(to_dut.size() == 0)) @(negedge clk);
    accepted = cycle - first_in;
    $display("FIGURE inbound_burst_flits_per_cycle %0.2f", 24.0 / real'(accepted));
    if (accepted > 25) begin
      fail($sformatf("24-flit burst took %0d cycles", accepted));
    end
    for (int n = 0; n < 8; n++) begin
      int s;
      s = n % 4;
      expect_flits(s, landed_flit(n, 1, 1'b0, 2, 60 + n, 3, s, lowest_entries(2 * (n / 4), 2), 8'(n / 4)),
                   record_flit(60 + n, 1), record_flit(60 + n, 2), 2000);
    end
    $display("FIGURE inbound_burst_delivery_cycles %0d", cycle - first_in);
    expect_nothing(20);
    end_case("burst");
  endtask

  // rtr_in_up low for three cycles after the first flit of an outbound move left, with
  // the router's credits coming slowly: the move is sent again whole once the link is
  // back, ahead of the request queued behind it
  task automatic case_source_cut();
    bit finished = 1'b0;
    logic grant;
    logic second_grant;
    logic [35:0] entries;
    logic [7:0] desc;
    start_case(1'b0);
    router_up = 1'b1;
    router_grant_left = 2;
    router_credit_gap = 7;
    while (!(link_up)) @(negedge clk);
    @(negedge clk);
    slice_copy(0, 180, 2);
    request(0, 4, 2, grant, entries, desc);
    if (!grant) fail("first departure refused");
    expect_out(1, expected_request(1, 1'b0, 0, 180, 2), 10);
    slice_departure(0, 180, 2);
    slice_copy(1, 181, 2);
    fork
      begin
        request(1, 4, 2, second_grant, entries, desc);
        finished = 1'b1;
      end
    join_none
    while (router_flits_cycle.size() < 2) @(negedge clk);
    repeat (20) @(negedge clk);
    drop_link(3);
    while (!finished) @(negedge clk);
    if (!second_grant) fail("second departure refused");
    expect_out(0, expected_move(1'b0, 0, 180, 2, 9), 200);
    expect_out(1, expected_request(1, 1'b0, 1, 181, 2), 100);
    slice_departure(1, 181, 2);
    expect_out(0, expected_move(1'b0, 1, 181, 2, 9), 200);
    expect_nothing(40);
    expect_rest();
    end_case("source_cut");
  endtask

  // rtr_in_up falls around the last flit of an outbound move, offset cycles after the one
  // in which that flit is on rtr_out_ (-1: flit 1 is on it). The router drops what it
  // samples while rtr_in_up is low, so the move is sent again whole if its last flit was
  // dropped, and only once if it was taken.
  task automatic case_window_cut(input int offset);
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    start_case(1'b0);
    link_come_up();
    slice_copy(2, 185, 3);
    request(2, 4, 3, grant, entries, desc);
    if (!grant) fail("departure refused");
    expect_out(1, expected_request(1, 1'b0, 2, 185, 3), 10);
    fork
      begin
        automatic int target = offset < 0 ? 1 : 2;
        @(negedge clk);
        while (!(rtr_out_valid && building_flits == target && building.kind == 0)) @(negedge clk);
        repeat (offset > 0 ? offset : 0) @(negedge clk);
        drop_link(3);
      end
    join_none
    slice_departure(2, 185, 3);
    expect_out(0, expected_move(1'b0, 2, 185, 3, 9), 200);
    expect_nothing(60);
    if ((offset <= 0) != (window_flits > 0)) begin
      fail($sformatf("%0d flits on rtr_out_ while rtr_in_up was low", window_flits));
    end

    // The next cluster of the slice leaves as usual
    slice_copy(2, 186, 2);
    request(2, 4, 2, grant, entries, desc);
    if (!grant) fail("departure after the drop refused");
    expect_out(1, expected_request(1, 1'b1, 2, 186, 2), 100);
    slice_departure(2, 186, 2);
    expect_out(0, expected_move(1'b1, 2, 186, 2, 9), 200);
    expect_nothing(40);
    expect_rest();
    end_case($sformatf("window_cut_%0d", offset));
  endtask

  // A move for this node cut at this end: flits 0 and 1 in the inbound buffer at the drop,
  // or the drop in the cycle in which flit 2 is on rtr_in_. The block drops the cut move and
  // keeps its reservation, and the move that the router sends again lands once.
  task automatic case_destination_cut(input int cut);
    start_case(1'b0);
    link_come_up();
    remote_send(remote_flit(1, 1'b0, 9, 1, 1'b0, 2, 140, 0));
    expect_out(2, remote_flit(2, 1'b1, 9, 1, 1'b0, 2, 140, 3), 100);
    if (cut == 2) begin
      cut_flit = 2;
      remote_move(9, 1, 1'b0, 2, 140, 3);
    end else begin
      to_router_queue(remote_move_flit(9, 1, 1'b0, 2, 140, 3), 1'b0, 0);
      to_router_queue(record_flit(140, 1), 1'b0, 0);
      to_router_queue(record_flit(140, 2), 1'b1, 60);
      while (to_dut.size() != 1) @(negedge clk);
      repeat (4) @(negedge clk);
      if (dut.inbound_count != 9'd2) begin
        fail($sformatf("%0d flits in the inbound buffer at the drop, expected 2", dut.inbound_count));
      end
      drop_link(3);
    end
    expect_flits(0, landed_flit(9, 1, 1'b0, 2, 140, 3, 0, lowest_entries(0, 2), 8'd0),
                 record_flit(140, 1), record_flit(140, 2), 300);
    if (resent_packets != 1) begin
      fail($sformatf("the router sent %0d packets again, expected 1", resent_packets));
    end
    if (router_credits == 0 || inbound_busy) begin
      fail("no credits or a busy inbound buffer after the drop");
    end

    // The landing ended the reservation, so the same move again is dropped
    remote_move(9, 1, 1'b0, 2, 140, 3);
    expect_nothing(60);
    if (asks_total() != 1) begin
      fail($sformatf("%0d asks for one reservation", asks_total()));
    end
    end_case($sformatf("destination_cut_%0d", cut));
  endtask

  // The outbound buffer filled with answers while the router returns no credit: the
  // next request waits at the inbound head, a slice's router request is refused at
  // once, and every answer leaves once the router takes flits again
  task automatic case_outbound_room();
    logic grant;
    logic [35:0] entries;
    logic [7:0] desc;
    int requests;
    int granted;
    int timeout;
    packet_t p;
    start_case(1'b0);
    router_up = 1'b1;
    router_grant_left = 0;
    while (!(router_credits > 0)) @(negedge clk);
    requests = 260;
    for (int n = 0; n < requests; n++) begin
      remote_send(remote_flit(1, 1'b0, n % 16, (n / 16) % 4, 1'b0, 2, 200 + n, 0));
    end
    timeout = 0;
    while (dut.outbound_count != 9'd256 && timeout < 4000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (100) @(negedge clk);
    if (dut.outbound_count != 9'd256 || !inbound_busy || dut.u_reservation.head_state != 3'd0) begin
      fail($sformatf("full outbound buffer: %0d flits, inbound busy %b", dut.outbound_count, inbound_busy));
    end
    slice_copy(2, 190, 2);
    request(2, 4, 2, grant, entries, desc);
    if (grant !== 1'b0) begin
      fail("router request granted with the outbound buffer full");
    end
    router_grant_left = 400;
    granted = 0;
    for (int n = 0; n < requests; n++) begin
      next_out(2, 400, p);
      if (p.kind == 2 && p.f0[183:160] != 24'(200 + n)) begin
        fail($sformatf("answer %0d is for atom %0d", n, p.f0[183:160]));
      end
      granted += int'(p.f0[44]);
    end
    // The first eight requesters fill the table and take it over at each later
    // request of theirs, every 64th: 8 + 8 + 8 + 8 + 4 grants
    if (granted != 36) begin
      fail($sformatf("%0d grants, expected 36", granted));
    end
    expect_nothing(40);
    expect_rest();
    end_case("outbound_room");
  endtask

  // Watchdog

  initial begin
    #(PERIOD * 200000);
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
    if (name == "all" || name == "request_low")       case_request_low();
    if (name == "all" || name == "router_move")       case_router_move();
    if (name == "all" || name == "router_refusal")    case_router_refusal();
    if (name == "all" || name == "copy_behind_move")  case_copy_behind_move();
    if (name == "all" || name == "timeout")           case_timeout();
    if (name == "all" || name == "answer_wins") begin
      collisions = 0;
      for (int offset = -1; offset <= 1; offset++) begin
        case_answer_wins(offset);
      end
      $display("FIGURE answer_timeout_same_cycle %0d", collisions);
      if (collisions != 1) begin
        $display("FAIL answer_wins (%0d answers met the timeout's cycle, expected 1)", collisions);
        failures++;
      end
    end
    if (name == "all" || name == "high_nodes")        case_high_nodes();
    if (name == "all" || name == "cancel")            case_cancel();
    if (name == "all" || name == "takeover")          case_takeover();
    if (name == "all" || name == "table_full")        case_table_full();
    if (name == "all" || name == "stray_answers")     case_stray_answers();
    if (name == "all" || name == "link_drop")         case_link_drop();
    if (name == "all" || name == "link_router_first") case_link_order(1'b1);
    if (name == "all" || name == "link_reset_first")  case_link_order(1'b0);
    if (name == "all" || name == "burst")             case_burst();
    if (name == "all" || name == "source_cut")        case_source_cut();
    if (name == "all" || name == "window_cut") begin
      for (int offset = -1; offset <= 1; offset++) begin
        case_window_cut(offset);
      end
    end
    if (name == "all" || name == "destination_cut") begin
      case_destination_cut(1);
      case_destination_cut(2);
    end
    if (name == "all" || name == "outbound_room")     case_outbound_room();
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
