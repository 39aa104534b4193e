// Rehoming side of the slice: reservations asked of it, arriving packets and
// departing packets. An ask is answered after a four-step search for the
// lowest free entries and the lowest free descriptor, which are marked taken
// in the cycle of the answer. Arriving flits wait in a four-flit buffer while
// their descriptor, bonds and references are written, and a departing cluster
// has its bond entries read back before its three flits are sent. A release
// packet writes nothing and only frees what its reservation took.
module cab_slice_rehome (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   slice_id,
  input  logic [511:0] in_cluster,
  input  logic [511:0] occupied,
  input  logic [255:0] desc_valid,
  input  logic [255:0] reserved,
  input  logic [255:0] in_flight,

  // reservations asked of this slice
  input  logic         ask_valid,
  input  logic [2:0]   ask_count,
  output logic         give_valid,
  output logic         give_grant,
  output logic [35:0]  give_entries,
  output logic [7:0]   give_desc,
  output logic         take,
  output logic [7:0]   take_desc,
  output logic [35:0]  take_entries,
  output logic [2:0]   take_natoms,

  // arriving flits
  input  logic         arrive_valid,
  input  logic         arrive_last,
  input  logic [255:0] arrive_data,
  output logic         arrive_credit,
  output logic         arrive,
  output logic [7:0]   arrive_desc,
  output logic [35:0]  arrive_entries,
  output logic [2:0]   arrive_natoms,
  output logic         arrive_release,
  input  logic         arrive_grant,
  output logic         arrival_valid,
  output logic [223:0] arrival_data,
  output logic [10:0]  arrival_tag,
  input  logic         arrival_accept,

  // departing packet from scatter
  input  logic         depart_valid,
  input  logic [63:0]  depart_word,
  input  logic [35:0]  depart_bond_entries,
  input  logic [511:0] depart_records,
  output logic         depart_done,
  output logic         flit_valid,
  output logic         flit_last,
  output logic [255:0] flit_data,
  input  logic         flit_credit,

  // memories, after the scheduler, gather and scatter
  output logic         desc_write_req,
  output logic [7:0]   desc_write_addr,
  output logic [63:0]  desc_write_data,
  input  logic         desc_write_grant,
  output logic [1:0]   bond_req,
  output logic [1:0]   bond_write,
  output logic [15:0]  bond_addr,
  output logic [127:0] bond_write_data,
  input  logic [1:0]   bond_grant,
  input  logic [127:0] bond_read_data,
  output logic [1:0]   ref_write_req,
  output logic [7:0]   ref_write_addr,
  output logic [127:0] ref_write_data,
  input  logic [1:0]   ref_write_grant
);

  function automatic logic [4:0] first_of_32(input logic [31:0] bits);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [8:0] first_of_512(input logic [511:0] bits);
    logic [31:0] group_any;
    logic [3:0]  group_first [32];
    logic [4:0]  group;
    for (int g = 0; g < 32; g++) begin
      group_any[g]   = |bits[16*g +: 16];
      group_first[g] = first_of_16(bits[16*g +: 16]);
    end
    group = first_of_32(group_any);
    return {group, group_first[group]};
  endfunction

  function automatic logic [7:0] first_of_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_first [16];
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |bits[16*g +: 16];
      group_first[g] = first_of_16(bits[16*g +: 16]);
    end
    group = first_of_16(group_any);
    return {group, group_first[group]};
  endfunction

  // Reservation search
  // Entries are found in increasing order, so each step only looks above the
  // entry found by the step before.
  typedef enum logic [1:0] {ASK_IDLE, ASK_SEARCH, ASK_DECIDE} ask_state_t;

  ask_state_t   ask_state;
  logic [2:0]   want;
  logic [1:0]   step;
  logic [2:0]   found;
  logic [8:0]   last_found;
  logic [35:0]  found_entries;
  logic [7:0]   found_desc;
  logic         desc_free;
  logic [511:0] free_entries;
  logic [511:0] above;
  logic [255:0] free_descs;
  logic         entry_free;
  logic [8:0]   entry_pick;

  assign free_descs   = ~desc_valid & ~reserved & ~in_flight;
  assign above        = (found == 3'd0) ? {512{1'b1}} : ({512{1'b1}} << last_found) << 1;
  assign free_entries = ~in_cluster & ~occupied & above;
  assign entry_free   = |free_entries;
  assign entry_pick   = first_of_512(free_entries);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ask_state     <= ASK_IDLE;
      want          <= '0;
      step          <= '0;
      found         <= '0;
      last_found    <= '0;
      found_entries <= '0;
      found_desc    <= '0;
      desc_free     <= 1'b0;
    end else begin
      case (ask_state)
        ASK_IDLE: begin
          step          <= '0;
          found         <= '0;
          found_entries <= '0;
          if (ask_valid) begin
            want      <= ask_count;
            ask_state <= ASK_SEARCH;
          end
        end
        ASK_SEARCH: begin
          if (step == 2'd0) begin
            desc_free  <= |free_descs;
            found_desc <= first_of_256(free_descs);
          end
          // Each slot is written through a constant select. Yosys writes a
          // part-select at a variable offset as a select that starts below
          // bit 0, and Verilator reads all of such a select as X.
          if ((3'(step) < want) && entry_free) begin
            for (int a = 0; a < 4; a++) begin
              if (step == 2'(a)) begin
                found_entries[9*a +: 9] <= entry_pick;
              end
            end
            last_found <= entry_pick;
            found      <= found + 3'd1;
          end
          step <= step + 2'd1;
          if (step == 2'd3) begin
            ask_state <= ASK_DECIDE;
          end
        end
        default: begin
          ask_state <= ASK_IDLE;
        end
      endcase
    end
  end

  logic grant;

  assign grant        = (ask_state == ASK_DECIDE) && desc_free && (want != 3'd0) && (want <= 3'd4) && (found == want);
  assign take         = grant;
  assign take_desc    = found_desc;
  assign take_entries = found_entries;
  assign take_natoms  = want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_valid   <= 1'b0;
      give_grant   <= 1'b0;
      give_entries <= '0;
      give_desc    <= '0;
    end else begin
      give_valid   <= (ask_state == ASK_DECIDE);
      give_grant   <= grant;
      give_entries <= grant ? found_entries : 36'd0;
      give_desc    <= grant ? found_desc : 8'd0;
    end
  end

  // Arrival buffer
  logic [255:0] flit_buf [4];
  logic [1:0]   arrive_head;
  logic [1:0]   arrive_tail;
  logic [2:0]   arrive_count;
  logic         arrive_pop;
  logic [2:0]   arrive_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        flit_buf[i] <= '0;
      end
      arrive_tail <= '0;
    end else if (arrive_valid) begin
      flit_buf[arrive_tail] <= arrive_data;
      arrive_tail           <= arrive_tail + 2'd1;
    end
  end

  assign arrive_credit = (arrive_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_head  <= '0;
      arrive_count <= '0;
      arrive_owed  <= 3'd4;
    end else begin
      arrive_head  <= arrive_head + {1'b0, arrive_pop};
      arrive_count <= arrive_count + {2'b0, arrive_valid} - {2'b0, arrive_pop};
      arrive_owed  <= arrive_owed - {2'b0, arrive_credit} + {2'b0, arrive_pop};
    end
  end

  // Arrival writes
  // Every packet has three flits, so the flit number is counted here and
  // the last bit is not needed to frame it.
  logic         head_valid;
  logic [255:0] head;
  logic [1:0]   flit_index;
  logic [7:0]   packet_desc;
  logic [35:0]  packet_entries;
  logic [2:0]   packet_natoms;
  logic [1:0]   packet_nbonds;
  logic         packet_from_router;
  logic         packet_release;
  logic         head_release;
  logic         desc_written;
  logic [2:0]   bonds_written;
  logic [1:0]   refs_written;
  logic [1:0]   results_sent;
  logic [8:0]   head_entry [4];
  logic [1:0]   head_nbonds;
  logic [1:0]   bond_needed;
  logic [1:0]   bond_pick   [2];
  logic [1:0]   write_bond;
  logic [2:0]   bond_done_now;
  logic [1:0]   ref_needed;
  logic [1:0]   result_needed;
  logic         flit_done;
  logic [8:0]   atom_entry [2];
  logic [2:0]   atom_index [2];
  logic         result_slot;

  assign head_valid   = (arrive_count != 3'd0);
  assign head         = flit_buf[arrive_head];
  assign head_release = head[51];
  assign head_nbonds  = (flit_index != 2'd0) ? packet_nbonds : head_release ? 2'd0 : head[40:39];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      head_entry[a] = (flit_index == 2'd0) ? head[9*a +: 9] : packet_entries[9*a +: 9];
    end
  end

  // Flit 0: descriptor and bonds
  assign desc_write_req  = head_valid && (flit_index == 2'd0) && !desc_written && !head_release;
  assign desc_write_addr = head[59:52];
  assign desc_write_data = {23'd0, head[40:0]};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bond_needed[k] = 1'b0;
      bond_pick[k]   = '0;
      for (int b = 2; b >= 0; b--) begin
        if (head_valid && (flit_index == 2'd0) && (2'(b) < head_nbonds) && !bonds_written[b] && (head_entry[b][0] == 1'(k))) begin
          bond_needed[k] = 1'b1;
          bond_pick[k]   = 2'(b);
        end
      end
    end
  end

  // Flits 1 and 2: references and arrived results
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      atom_index[j]    = 3'({flit_index == 2'd2, 1'(j)});
      atom_entry[j]    = packet_entries[9*atom_index[j][1:0] +: 9];
      ref_needed[j]    = head_valid && (flit_index != 2'd0) && (atom_index[j] < packet_natoms) && !packet_release
                      && !refs_written[j];
      result_needed[j] = head_valid && (flit_index != 2'd0) && (atom_index[j] < packet_natoms) && !packet_release
                      && packet_from_router && !results_sent[j];
    end
  end

  // One reference write a cycle, atom 0 of the flit first
  logic       ref_slot;
  logic [1:0] ref_done_now;

  assign ref_slot       = !ref_needed[0];
  assign ref_write_req[0] = (ref_needed[0] || ref_needed[1]) && !atom_entry[ref_slot][0];
  assign ref_write_req[1] = (ref_needed[0] || ref_needed[1]) && atom_entry[ref_slot][0];
  assign ref_write_addr = atom_entry[ref_slot][8:1];
  assign ref_write_data = head[128*ref_slot +: 128];
  assign ref_done_now   = (|(ref_write_req & ref_write_grant)) ? (ref_slot ? 2'b10 : 2'b01) : 2'b00;

  assign result_slot    = !result_needed[0];
  assign arrival_valid  = result_needed[0] || result_needed[1];
  assign arrival_data   = {96'd0, head[128*result_slot +: 128]};
  assign arrival_tag    = {slice_id, atom_entry[result_slot]};

  logic [1:0] result_done_now;

  assign result_done_now = (arrival_valid && arrival_accept) ? (result_slot ? 2'b10 : 2'b01) : 2'b00;

  // Flit completion
  // Two bonds can share a bank, so every bond of the packet is counted, not
  // only the one picked for each bank in this cycle.
  logic desc_done_now;
  logic [2:0] bonds_wanted;

  assign bonds_wanted = (head_nbonds == 2'd3) ? 3'b111 : (head_nbonds == 2'd2) ? 3'b011 : (head_nbonds == 2'd1) ? 3'b001 : 3'b000;

  assign desc_done_now = desc_write_req && desc_write_grant;

  always_comb begin
    if (flit_index == 2'd0) begin
      flit_done = head_valid
               && (desc_written || desc_done_now || head_release)
               && (((bonds_written | bond_done_now) & bonds_wanted) == bonds_wanted);
    end else begin
      flit_done = head_valid
               && !(|(ref_needed & ~ref_done_now))
               && !(|(result_needed & ~result_done_now))
               && ((flit_index != 2'd2) || arrive_grant);
    end
  end

  assign arrive_pop     = flit_done;
  assign arrive         = head_valid && (flit_index == 2'd2)
                       && !(|(ref_needed & ~ref_done_now))
                       && !(|(result_needed & ~result_done_now));
  assign arrive_desc    = packet_desc;
  assign arrive_entries = packet_entries;
  assign arrive_natoms  = packet_natoms;
  assign arrive_release = packet_release;

  always_comb begin
    bond_done_now = '0;
    for (int k = 0; k < 2; k++) begin
      if (bond_needed[k] && write_bond[k] && bond_grant[k]) begin
        bond_done_now[bond_pick[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_index         <= '0;
      packet_desc        <= '0;
      packet_entries     <= '0;
      packet_natoms      <= '0;
      packet_nbonds      <= '0;
      packet_from_router <= 1'b0;
      packet_release     <= 1'b0;
      desc_written       <= 1'b0;
      bonds_written      <= '0;
      refs_written       <= '0;
      results_sent       <= '0;
    end else if (flit_done) begin
      flit_index    <= (flit_index == 2'd2) ? 2'd0 : flit_index + 2'd1;
      desc_written  <= 1'b0;
      bonds_written <= '0;
      refs_written  <= '0;
      results_sent  <= '0;
      if (flit_index == 2'd0) begin
        packet_desc        <= head[59:52];
        packet_entries     <= head[35:0];
        packet_natoms      <= head[38:36];
        packet_nbonds      <= head[40:39];
        packet_from_router <= head[63];
        packet_release     <= head_release;
      end
    end else begin
      desc_written  <= desc_written || desc_done_now;
      bonds_written <= bonds_written | bond_done_now;
      refs_written  <= refs_written | ref_done_now;
      results_sent  <= results_sent | result_done_now;
    end
  end

  // Departure
  // The bond entries are read back first, then the three flits leave on
  // credits. The packet's own flit 0 is built from scatter's fields.
  typedef enum logic [1:0] {DEP_IDLE, DEP_READ, DEP_SEND} depart_state_t;

  depart_state_t depart_state;
  logic [2:0]    bond_left;
  logic [63:0]   bond_word [3];
  logic [1:0]    read_back;
  logic [1:0]    read_back_bond [2];
  logic [1:0]    read_need;
  logic [1:0]    read_pick [2];
  logic [1:0]    send_index;
  logic [8:0]    credits;
  logic          send;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_need[k] = 1'b0;
      read_pick[k] = '0;
      for (int b = 2; b >= 0; b--) begin
        if ((depart_state == DEP_READ) && bond_left[b] && (depart_bond_entries[9*b] == 1'(k))) begin
          read_need[k] = 1'b1;
          read_pick[k] = 2'(b);
        end
      end
    end
  end

  // Departure reads go before arrival writes on a bond bank.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bond_req[k]   = read_need[k] || bond_needed[k];
      write_bond[k] = !read_need[k];
      bond_write[k] = !read_need[k] && bond_needed[k];
      bond_addr[8*k +: 8] = read_need[k] ? depart_bond_entries[9*read_pick[k]+1 +: 8] : head_entry[bond_pick[k]][8:1];
      bond_write_data[64*k +: 64] = head[64*bond_pick[k]+64 +: 64];
    end
  end

  assign send        = (depart_state == DEP_SEND) && (credits != 9'd0);
  assign flit_valid  = send;
  assign flit_last   = (send_index == 2'd2);
  assign depart_done = send && (send_index == 2'd2);

  always_comb begin
    case (send_index)
      2'd0:    flit_data = {bond_word[2], bond_word[1], bond_word[0], depart_word};
      2'd1:    flit_data = depart_records[255:0];
      default: flit_data = depart_records[511:256];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits + {8'd0, flit_credit} - {8'd0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_state <= DEP_IDLE;
      bond_left    <= '0;
      send_index   <= '0;
      read_back    <= '0;
      for (int k = 0; k < 2; k++) begin
        read_back_bond[k] <= '0;
      end
      for (int b = 0; b < 3; b++) begin
        bond_word[b] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        read_back[k]      <= read_need[k] && bond_grant[k];
        read_back_bond[k] <= read_pick[k];
        if (read_back[k]) begin
          bond_word[read_back_bond[k]] <= bond_read_data[64*k +: 64];
        end
      end
      case (depart_state)
        DEP_IDLE: begin
          send_index <= '0;
          if (depart_valid) begin
            for (int b = 0; b < 3; b++) begin
              bond_left[b] <= (2'(b) < depart_word[40:39]);
              bond_word[b] <= '0;
            end
            depart_state <= DEP_READ;
          end
        end
        DEP_READ: begin
          for (int k = 0; k < 2; k++) begin
            if (read_need[k] && bond_grant[k]) begin
              bond_left[read_pick[k]] <= 1'b0;
            end
          end
          if (!(|bond_left) && !(|read_back)) begin
            depart_state <= DEP_SEND;
          end
        end
        default: begin
          if (send) begin
            send_index <= send_index + 2'd1;
            if (send_index == 2'd2) begin
              depart_state <= DEP_IDLE;
            end
          end
        end
      endcase
    end
  end

endmodule
