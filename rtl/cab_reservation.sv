// Reservation unit of the rehoming top. Inside the node we serve one reservation at
// a time, round-robin over the four slices and the inbound head, and pass the asked
// slice's registered give back as the answer. For moves between nodes each slice has
// a requester, which pairs the slice's router request with the copy of its cluster,
// and the top keeps eight live reservations that other nodes' requesters hold here.
// The inbound head handles one packet at a time by its kind, and every one-flit
// packet that the top sends is written to the outbound buffer between two moves.
module cab_reservation (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    node_id,
  input  logic          rehome_en,
  input  logic [3:0]    slice_clear,

  input  logic [3:0]    req_valid,
  input  logic [11:0]   req_dest,
  input  logic [11:0]   req_count,
  output logic [3:0]    ans_valid,
  output logic [3:0]    ans_grant,
  output logic [143:0]  ans_entries,
  output logic [31:0]   ans_desc,
  output logic [3:0]    ask_valid,
  output logic [11:0]   ask_count,
  input  logic [3:0]    give_valid,
  input  logic [3:0]    give_grant,
  input  logic [143:0]  give_entries,
  input  logic [31:0]   give_desc,

  output logic [3:0]    copy_ready,
  input  logic [3:0]    copy_take,
  input  logic [511:0]  copy_data,

  output logic          move_hold,
  input  logic          move_busy,
  input  logic          move_valid,
  input  logic          move_last,
  input  logic [1:0]    move_source,
  input  logic [255:0]  move_data,

  input  logic          link_up,
  input  logic [8:0]    outbound_count,
  input  logic          outbound_pop,
  input  logic          outbound_first,
  input  logic [2:0]    outbound_kind,
  input  logic [1:0]    outbound_requester,
  output logic          outbound_write,
  output logic [255:0]  outbound_write_data,

  input  logic          draining,
  input  logic          inbound_valid,
  input  logic          inbound_first,
  input  logic          inbound_last,
  input  logic [255:0]  inbound_data,
  input  logic [8:0]    inbound_count,
  output logic          inbound_pop,
  output logic          inbound_idle,

  output logic          arrival_valid,
  output logic          arrival_last,
  output logic [255:0]  arrival_data,
  output logic [1:0]    arrival_dest,
  input  logic          arrival_pop
);

  localparam int ARRIVAL = 4;
  localparam int LIVE    = 8;

  localparam logic [2:0] MOVE    = 3'd0;
  localparam logic [2:0] REQUEST = 3'd1;
  localparam logic [2:0] ANSWER  = 3'd2;
  localparam logic [2:0] CANCEL  = 3'd3;
  localparam logic [2:0] DONE    = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    COPIED,
    SENDING,
    WAITING,
    MOVING,
    CANCEL_DUE,
    CANCELLING,
    RESEND_DUE
  } requester_state_t;

  typedef enum logic [2:0] {
    HEAD_IDLE,
    HEAD_LOOKUP,
    HEAD_ACT,
    HEAD_ASK,
    HEAD_RELEASE,
    HEAD_DELIVER,
    HEAD_DROP,
    HEAD_SEND
  } head_state_t;

  // Requesters

  requester_state_t state [4];
  logic             tag [4];
  logic [11:0]      timer [4];
  logic             running [4];
  logic [1:0]       copy_position [4];
  logic             copy_spare [4];
  logic             spare_taken [4];
  logic [40:0]      kept_descriptor [4];
  logic [127:0]     kept_record [4];
  logic [3:0]       grant_node [4];

  // Live reservations of other nodes' requesters

  logic [LIVE-1:0]  live_valid;
  logic [3:0]       live_node [LIVE];
  logic [1:0]       live_requester [LIVE];
  logic             live_tag [LIVE];
  logic [23:0]      live_id [LIVE];
  logic [1:0]       live_slice [LIVE];
  logic [35:0]      live_entries [LIVE];
  logic [7:0]       live_desc [LIVE];
  logic [2:0]       live_natoms [LIVE];

  // Inbound head

  head_state_t head_state;
  logic [2:0]  head_kind;
  logic        head_grant;
  logic        head_tag;
  logic [1:0]  head_requester;
  logic [3:0]  head_node;
  logic [3:0]  head_dest_node;
  logic [2:0]  head_natoms;
  logic [23:0] head_id;
  logic        head_held;
  logic        head_ask_open;
  logic [1:0]  head_flits;
  logic        head_hit;
  logic        head_same;
  logic        head_free;
  logic [2:0]  head_index;
  logic        head_match;
  logic [2:0]  response_kind;
  logic        response_grant;
  logic [35:0] patch_entries;
  logic [7:0]  patch_desc;
  logic [1:0]  patch_dest;
  logic [2:0]  patch_natoms;

  // Outbound room

  // Places held for moves and cancels, the head's answer, a request handed over in
  // the last cycle and a resent cancel in flight all count as used, so a decision
  // never sees a stale level. A place is given back only once its flit is counted
  // in the buffer, which keeps the room decisions off the held count's update.
  logic [5:0] held;
  logic       handed;
  logic       write_go;
  logic       write_resend;
  logic [9:0] outbound_used;
  logic       room_request;
  logic       room_one;

  assign outbound_used = {1'b0, outbound_count} + {4'd0, held} + {9'd0, head_held}
                         + {9'd0, write_go && write_resend} + {7'd0, handed, 2'd0};
  assign room_request  = link_up && outbound_used <= 10'd252;
  assign room_one      = outbound_used <= 10'd255;

  // Local serving: candidates

  logic        waiting;
  logic [2:0]  asker;
  logic [1:0]  target;
  logic [2:0]  turn;
  logic [3:0]  served;
  logic [1:0]  next_slice;
  logic [1:0]  refusals;
  logic [4:0]  eligible;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = req_valid[s] && !served[s]
                    && (req_dest[3*s +: 3] != 3'd4 || state[s] == COPIED || spare_taken[s]);
    end
    eligible[ARRIVAL] = head_ask_open;
  end

  // Round-robin after the last one served; the doubled vector wraps the search

  logic [9:0] doubled;
  logic [9:0] after;
  logic [9:0] masked;
  logic [9:0] first;
  logic [4:0] pick;

  assign doubled = {eligible, eligible};

  always_comb begin
    after = 10'd0;
    for (int k = 0; k < 10; k++) begin
      after[k] = k > 4 || k > int'(turn);
    end
  end

  assign masked = doubled & after;
  assign first  = masked & (~masked + 10'd1);
  assign pick   = first[4:0] | first[9:5];

  // The chosen requester, one-hot and registered

  logic        picked;
  logic [4:0]  chosen;
  logic        chosen_router;
  logic [2:0]  chosen_index;
  logic [2:0]  chosen_dest;
  logic [2:0]  chosen_count;
  logic        arrival_picked;

  always_comb begin
    chosen_index = 3'd0;
    chosen_dest  = 3'd0;
    chosen_count = 3'd0;
    for (int s = 0; s < 5; s++) begin
      if (chosen[s]) begin
        chosen_index = 3'(s);
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (chosen[s]) begin
        chosen_dest  = chosen_dest | req_dest[3*s +: 3];
        chosen_count = chosen_count | req_count[3*s +: 3];
      end
    end
  end

  assign arrival_picked = !waiting && !picked && pick[ARRIVAL];

  // Router requests: handed to the requester, or refused at once with the copy used up.
  // A request whose copy came while a cancel waited for its done is always refused.

  logic [3:0] router_send;
  logic [3:0] router_refuse;
  logic       router_decision;

  assign router_decision = picked && chosen_router;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      router_send[s]   = router_decision && chosen[s] && room_request && !spare_taken[s];
      router_refuse[s] = router_decision && chosen[s] && (!room_request || spare_taken[s]);
    end
  end

  // Give from the slice asked

  logic        give_seen;
  logic        give_ok;
  logic [35:0] give_atoms;
  logic [7:0]  give_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_seen  <= 1'b0;
      give_ok    <= 1'b0;
      give_atoms <= 36'd0;
      give_index <= 8'd0;
    end else begin
      give_seen  <= waiting && !give_seen && give_valid[target];
      give_ok    <= give_grant[target];
      give_atoms <= give_entries[36*target +: 36];
      give_index <= give_desc[8*target +: 8];
    end
  end

  // Answers to the slices' router requests come from the requesters

  logic [3:0] answer_take;
  logic [3:0] done_take;
  logic [3:0] timeout;
  logic [3:0] router_answer;
  logic       ask_done;
  logic       ask_granted;
  logic [1:0] ask_slice;
  logic [35:0] ask_entries;
  logic [7:0] ask_index;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      router_answer[s] = answer_take[s] || timeout[s];
    end
  end

  // Sequencing

  // Answers and counts are written per slot through constant selects. Yosys
  // writes a part-select at a variable offset as a select that starts below
  // bit 0, and Verilator reads all of such a select as X.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      picked        <= 1'b0;
      chosen        <= 5'd0;
      chosen_router <= 1'b0;
      asker         <= 3'd0;
      target        <= 2'd0;
      turn          <= 3'd4;
      served        <= 4'd0;
      next_slice    <= 2'd0;
      refusals      <= 2'd0;
      ask_done      <= 1'b0;
      ask_granted   <= 1'b0;
      ask_slice     <= 2'd0;
      ask_entries   <= 36'd0;
      ask_index     <= 8'd0;
      ans_valid     <= 4'd0;
      ans_grant     <= 4'd0;
      ans_entries   <= '0;
      ans_desc      <= '0;
      ask_valid     <= 4'd0;
      ask_count     <= '0;
    end else begin
      ans_valid <= 4'd0;
      ask_valid <= 4'd0;
      ask_done  <= 1'b0;

      for (int s = 0; s < 4; s++) begin
        if (!req_valid[s]) begin
          served[s] <= 1'b0;
        end
      end

      if (!waiting && !picked) begin
        if (|pick) begin
          picked        <= 1'b1;
          chosen        <= pick;
          chosen_router <= |(pick[3:0] & {req_dest[11:9] == 3'd4, req_dest[8:6] == 3'd4,
                                          req_dest[5:3] == 3'd4, req_dest[2:0] == 3'd4});
        end
      end else if (picked) begin
        picked        <= 1'b0;
        chosen        <= 5'd0;
        chosen_router <= 1'b0;
        turn          <= chosen_index;
        if (chosen[ARRIVAL]) begin
          waiting               <= 1'b1;
          asker                 <= 3'(ARRIVAL);
          target                <= next_slice;
          refusals              <= 2'd0;
          ask_valid[next_slice] <= 1'b1;
          for (int s = 0; s < 4; s++) begin
            if (next_slice == 2'(s)) begin
              ask_count[3*s +: 3] <= head_natoms;
            end
          end
        end else if (chosen_dest <= 3'd3) begin
          waiting                     <= 1'b1;
          asker                       <= chosen_index;
          target                      <= chosen_dest[1:0];
          ask_valid[chosen_dest[1:0]] <= 1'b1;
          for (int s = 0; s < 4; s++) begin
            if (chosen_dest[1:0] == 2'(s)) begin
              ask_count[3*s +: 3] <= chosen_count;
            end
          end
        end else begin
          served[chosen_index[1:0]] <= 1'b1;
          if (!chosen_router || |router_refuse) begin
            ans_valid[chosen_index[1:0]] <= 1'b1;
            ans_grant[chosen_index[1:0]] <= 1'b0;
            for (int s = 0; s < 4; s++) begin
              if (chosen_index[1:0] == 2'(s)) begin
                ans_entries[36*s +: 36] <= 36'd0;
                ans_desc[8*s +: 8]      <= 8'd0;
              end
            end
          end
        end
      end else if (give_seen) begin
        if (asker != 3'(ARRIVAL)) begin
          waiting               <= 1'b0;
          served[asker[1:0]]    <= 1'b1;
          ans_valid[asker[1:0]] <= 1'b1;
          ans_grant[asker[1:0]] <= give_ok;
          for (int s = 0; s < 4; s++) begin
            if (asker[1:0] == 2'(s)) begin
              ans_entries[36*s +: 36] <= give_atoms;
              ans_desc[8*s +: 8]      <= give_index;
            end
          end
        end else if (give_ok || refusals == 2'd3) begin
          waiting     <= 1'b0;
          ask_done    <= 1'b1;
          ask_granted <= give_ok;
          ask_slice   <= target;
          ask_entries <= give_atoms;
          ask_index   <= give_index;
          next_slice  <= target + 2'd1;
          refusals    <= 2'd0;
        end else begin
          refusals                 <= refusals + 2'd1;
          next_slice               <= target + 2'd1;
          target                   <= target + 2'd1;
          ask_valid[target + 2'd1] <= 1'b1;
          for (int s = 0; s < 4; s++) begin
            if (target + 2'd1 == 2'(s)) begin
              ask_count[3*s +: 3] <= head_natoms;
            end
          end
        end
      end

      // A router answer never meets a local one: a slice has one request at a time
      for (int s = 0; s < 4; s++) begin
        if (router_answer[s]) begin
          served[s]               <= 1'b1;
          ans_valid[s]            <= 1'b1;
          ans_grant[s]            <= answer_take[s] && head_grant;
          ans_entries[36*s +: 36] <= 36'd0;
          ans_desc[8*s +: 8]      <= 8'd0;
        end
      end
    end
  end

  // One-flit packets into the outbound buffer

  // A one-flit packet is written only while the crossbar is held off its outbound
  // output and that output is idle, so it never lands inside a move. Decisions wait
  // for a cycle without a router request decision, which keeps the room exact.
  logic       hold;
  logic       head_want;
  logic [3:0] requester_want;
  logic       any_want;
  logic       slot;
  logic [1:0] winner;
  logic [3:0] write_requester;
  logic       write_head;
  logic [1:0] write_slice;
  logic [2:0] write_kind;
  logic [1:0] write_release;

  assign head_want = head_state == HEAD_SEND && !write_go;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      requester_want[s] = state[s] == SENDING || state[s] == CANCEL_DUE
                          || (state[s] == RESEND_DUE && room_one);
    end
  end

  assign any_want = head_want || |requester_want;
  assign slot     = hold && any_want && !move_busy && !write_go && !router_decision;

  always_comb begin
    winner = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (requester_want[s]) begin
        winner = 2'(s);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_requester[s] = slot && !head_want && winner == 2'(s);
    end
  end

  assign move_hold = hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold          <= 1'b0;
      write_go      <= 1'b0;
      write_head    <= 1'b0;
      write_resend  <= 1'b0;
      write_slice   <= 2'd0;
      write_kind    <= 3'd0;
      write_release <= 2'd0;
    end else begin
      hold     <= any_want;
      write_go <= slot;
      if (slot) begin
        write_head    <= head_want;
        write_slice   <= winner;
        write_resend  <= !head_want && state[winner] == RESEND_DUE;
        write_release <= 2'd0;
        if (head_want) begin
          write_kind <= response_kind;
        end else if (state[winner] == SENDING) begin
          write_kind    <= REQUEST;
          write_release <= 2'd1;
        end else begin
          write_kind <= CANCEL;
          if (state[winner] == CANCEL_DUE) begin
            write_release <= 2'd3;
          end
        end
      end
    end
  end

  // Held places: four at a request (itself and its move or cancel), returned by
  // the request's write, a refusal, the cancel's write or the move's flits
  logic [6:0] held_add;
  logic [6:0] held_sub;
  logic [6:0] held_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handed <= 1'b0;
    end else begin
      handed <= |router_send;
    end
  end

  always_comb begin
    held_add = handed ? 7'd4 : 7'd0;
    held_sub = 7'd0;
    if (write_go) begin
      held_sub = held_sub + {5'd0, write_release};
    end
    if (|answer_take && !head_grant) begin
      held_sub = held_sub + 7'd3;
    end
    if (move_valid) begin
      held_sub = held_sub + 7'd1;
    end
    held_next = {1'b0, held} + held_add - held_sub;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 6'd0;
    end else if (held_next[6]) begin
      held <= 6'd0;
    end else begin
      held <= held_next[5:0];
    end
  end

  // Requests leaving for the router start their timers

  logic       left_valid;
  logic [1:0] left_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid <= 1'b0;
      left_slice <= 2'd0;
    end else begin
      left_valid <= outbound_pop && outbound_first && outbound_kind == REQUEST;
      left_slice <= outbound_requester;
    end
  end

  // Moves from the crossbar

  logic move_middle;
  logic move_first;

  assign move_first = !move_middle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_middle <= 1'b0;
    end else if (move_valid) begin
      move_middle <= !move_last;
    end
  end

  // Requester state

  for (genvar s = 0; s < 4; s++) begin : g_requester
    logic expired;
    logic cancel_open;
    logic copy_keep;

    assign expired     = running[s] && timer[s] == 12'hFFF;
    assign timeout[s]  = state[s] == WAITING && expired && !answer_take[s];
    assign cancel_open = state[s] == CANCEL_DUE || state[s] == CANCELLING || state[s] == RESEND_DUE;

    // The slice is answered while a cancel waits for its done, so its next copy can
    // come then. That copy is spare: it leaves the kept record to the cancel, and
    // its request is refused at once, so the slice never waits on the done.
    assign copy_ready[s] = !spare_taken[s] && (state[s] == IDLE || cancel_open);
    assign copy_keep     = copy_position[s] == 2'd0 ? state[s] == IDLE : !copy_spare[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_position[s] <= 2'd0;
        copy_spare[s]    <= 1'b0;
        spare_taken[s]   <= 1'b0;
      end else begin
        if (copy_take[s]) begin
          copy_position[s] <= (copy_position[s] == 2'd2) ? 2'd0 : copy_position[s] + 2'd1;
          if (copy_position[s] == 2'd0) begin
            copy_spare[s] <= !copy_keep;
          end
          if (copy_position[s] == 2'd2 && !copy_keep) begin
            spare_taken[s] <= 1'b1;
          end
        end
        if (router_refuse[s]) begin
          spare_taken[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s]      <= IDLE;
        tag[s]        <= 1'b0;
        timer[s]      <= 12'd0;
        running[s]    <= 1'b0;
        grant_node[s] <= 4'd0;
      end else begin
        if (running[s]) begin
          timer[s] <= timer[s] + 12'd1;
        end

        case (state[s])
          IDLE: begin
            if (copy_take[s] && copy_position[s] == 2'd2 && copy_keep) begin
              state[s] <= COPIED;
            end
          end

          COPIED: begin
            if (router_send[s]) begin
              state[s] <= SENDING;
            end else if (router_refuse[s]) begin
              state[s] <= IDLE;
            end
          end

          SENDING: begin
            if (write_requester[s]) begin
              state[s] <= WAITING;
            end
          end

          WAITING: begin
            if (answer_take[s]) begin
              running[s]    <= 1'b0;
              grant_node[s] <= head_dest_node;
              if (head_grant) begin
                state[s] <= MOVING;
              end else begin
                state[s] <= IDLE;
                tag[s]   <= !tag[s];
              end
            end else if (timeout[s]) begin
              running[s] <= 1'b0;
              state[s]   <= CANCEL_DUE;
            end else if (left_valid && left_slice == 2'(s)) begin
              running[s] <= 1'b1;
              timer[s]   <= 12'd0;
            end
          end

          MOVING: begin
            if (move_valid && move_first && move_source == 2'(s)) begin
              state[s] <= IDLE;
              tag[s]   <= !tag[s];
            end
          end

          CANCEL_DUE: begin
            if (write_requester[s]) begin
              state[s]   <= CANCELLING;
              running[s] <= 1'b1;
              timer[s]   <= 12'd0;
            end
          end

          CANCELLING: begin
            if (done_take[s]) begin
              state[s]   <= IDLE;
              running[s] <= 1'b0;
              tag[s]     <= !tag[s];
            end else if (expired) begin
              state[s]   <= RESEND_DUE;
              running[s] <= 1'b0;
            end
          end

          default: begin
            if (done_take[s]) begin
              state[s] <= IDLE;
              tag[s]   <= !tag[s];
            end else if (write_requester[s]) begin
              state[s]   <= CANCELLING;
              running[s] <= 1'b1;
              timer[s]   <= 12'd0;
            end
          end
        endcase
      end
    end

    // The copy's descriptor bits and atom 0 record, kept until the requester is idle again
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept_descriptor[s] <= 41'd0;
        kept_record[s]     <= 128'd0;
      end else if (copy_take[s] && copy_keep) begin
        if (copy_position[s] == 2'd0) begin
          kept_descriptor[s] <= copy_data[128*s +: 41];
        end
        if (copy_position[s] == 2'd1) begin
          kept_record[s] <= copy_data[128*s +: 128];
        end
      end
    end
  end

  // Inbound head: decode

  logic [2:0] inbound_kind;
  logic       inbound_whole;
  logic       inbound_skip;
  logic       inbound_needs_room;
  logic       head_start;

  assign inbound_kind       = inbound_data[43:41];
  assign inbound_whole      = inbound_kind != MOVE || inbound_count >= 9'd3;
  assign inbound_needs_room = inbound_kind == REQUEST || inbound_kind == CANCEL
                              || (inbound_kind == ANSWER && inbound_data[44]);

  // From a link drop every packet but a whole move is dropped
  assign inbound_skip = inbound_valid
                        && (!inbound_first || (draining && !(inbound_kind == MOVE && inbound_whole)));

  assign head_start = head_state == HEAD_IDLE && inbound_valid && !inbound_skip && inbound_whole
                      && (!inbound_needs_room || room_one) && !slot && !router_decision;

  // Lookup of the requester and of the live reservations

  logic [LIVE-1:0] live_hit;
  logic [LIVE-1:0] live_same;
  logic [2:0]      hit_index;
  logic [2:0]      free_index;

  always_comb begin
    hit_index  = 3'd0;
    free_index = 3'd0;
    for (int e = LIVE - 1; e >= 0; e--) begin
      live_hit[e]  = live_valid[e] && live_node[e] == head_node && live_requester[e] == head_requester;
      live_same[e] = live_tag[e] == head_tag && live_id[e] == head_id;
      if (live_hit[e]) begin
        hit_index = 3'(e);
      end
      if (!live_valid[e]) begin
        free_index = 3'(e);
      end
    end
  end

  // Inbound head: actions

  logic            entry_live;
  logic            act_finish;
  logic            natoms_ok;
  requester_state_t head_requester_state;

  assign entry_live           = head_hit && live_valid[head_index];
  assign natoms_ok            = head_natoms >= 3'd2 && head_natoms <= 3'd4;
  assign head_requester_state = state[head_requester];

  always_comb begin
    answer_take = 4'd0;
    done_take   = 4'd0;
    act_finish  = 1'b0;
    if (head_state == HEAD_ACT) begin
      case (head_kind)
        MOVE, REQUEST, CANCEL: begin
          act_finish = 1'b0;
        end
        ANSWER: begin
          if (head_match && head_requester_state == WAITING) begin
            answer_take[head_requester] = 1'b1;
            act_finish                  = 1'b1;
          end else if (head_match && (head_requester_state == CANCEL_DUE
                                      || head_requester_state == CANCELLING
                                      || head_requester_state == RESEND_DUE)) begin
            act_finish = 1'b1;
          end else begin
            act_finish = !head_grant;
          end
        end
        DONE: begin
          if (head_match && (head_requester_state == CANCELLING || head_requester_state == RESEND_DUE)) begin
            done_take[head_requester] = 1'b1;
          end
          act_finish = 1'b1;
        end
        default: begin
          act_finish = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state     <= HEAD_IDLE;
      head_kind      <= 3'd0;
      head_grant     <= 1'b0;
      head_tag       <= 1'b0;
      head_requester <= 2'd0;
      head_node      <= 4'd0;
      head_dest_node <= 4'd0;
      head_natoms    <= 3'd0;
      head_id        <= 24'd0;
      head_held      <= 1'b0;
      head_ask_open  <= 1'b0;
      head_flits     <= 2'd0;
      head_hit       <= 1'b0;
      head_same      <= 1'b0;
      head_free      <= 1'b0;
      head_index     <= 3'd0;
      head_match     <= 1'b0;
      response_kind  <= 3'd0;
      response_grant <= 1'b0;
      patch_entries  <= 36'd0;
      patch_desc     <= 8'd0;
      patch_dest     <= 2'd0;
      patch_natoms   <= 3'd0;
    end else begin
      if (arrival_picked) begin
        head_ask_open <= 1'b0;
      end
      if (write_go && write_head) begin
        head_held <= 1'b0;
      end

      case (head_state)
        HEAD_IDLE: begin
          if (head_start) begin
            head_state     <= HEAD_LOOKUP;
            head_kind      <= inbound_kind;
            head_grant     <= inbound_data[44];
            head_tag       <= inbound_data[45];
            head_requester <= inbound_data[47:46];
            head_node      <= inbound_data[51:48];
            head_dest_node <= inbound_data[55:52];
            head_natoms    <= inbound_data[38:36];
            head_id        <= inbound_data[183:160];
            head_held      <= inbound_needs_room;
          end
        end

        HEAD_LOOKUP: begin
          head_state <= HEAD_ACT;
          head_hit   <= |live_hit;
          head_same  <= |(live_hit & live_same);
          head_free  <= !(&live_valid);
          head_index <= (|live_hit) ? hit_index : free_index;
          head_match <= head_node == node_id && tag[head_requester] == head_tag
                        && kept_record[head_requester][119:96] == head_id;
        end

        HEAD_ACT: begin
          head_flits    <= 2'd0;
          patch_entries <= live_entries[head_index];
          patch_desc    <= live_desc[head_index];
          patch_dest    <= live_slice[head_index];
          patch_natoms  <= live_natoms[head_index];
          case (head_kind)
            MOVE: begin
              if (head_dest_node == node_id && entry_live) begin
                head_state <= HEAD_DELIVER;
              end else begin
                head_state <= HEAD_DROP;
              end
            end
            REQUEST: begin
              if (!rehome_en || !natoms_ok) begin
                head_state     <= HEAD_SEND;
                response_kind  <= ANSWER;
                response_grant <= 1'b0;
              end else if (entry_live && head_natoms == live_natoms[head_index]) begin
                head_state     <= HEAD_SEND;
                response_kind  <= ANSWER;
                response_grant <= 1'b1;
              end else if (entry_live) begin
                head_state <= HEAD_RELEASE;
              end else if (!head_free) begin
                head_state     <= HEAD_SEND;
                response_kind  <= ANSWER;
                response_grant <= 1'b0;
              end else begin
                head_state    <= HEAD_ASK;
                head_ask_open <= 1'b1;
              end
            end
            ANSWER: begin
              if (act_finish) begin
                head_state <= HEAD_IDLE;
                head_held  <= 1'b0;
              end else begin
                head_state     <= HEAD_SEND;
                response_kind  <= CANCEL;
                response_grant <= 1'b0;
              end
            end
            CANCEL: begin
              if (entry_live && head_same) begin
                head_state <= HEAD_RELEASE;
              end else begin
                head_state     <= HEAD_SEND;
                response_kind  <= DONE;
                response_grant <= 1'b0;
              end
            end
            default: begin
              head_state <= HEAD_IDLE;
              head_held  <= 1'b0;
            end
          endcase
        end

        HEAD_ASK: begin
          if (ask_done) begin
            head_state     <= HEAD_SEND;
            response_kind  <= ANSWER;
            response_grant <= ask_granted;
          end
        end

        HEAD_RELEASE: begin
          if (arrival_pop) begin
            head_flits <= head_flits + 2'd1;
            if (head_flits == 2'd2) begin
              if (head_kind == CANCEL) begin
                head_state     <= HEAD_SEND;
                response_kind  <= DONE;
                response_grant <= 1'b0;
              end else begin
                head_state    <= HEAD_ASK;
                head_ask_open <= 1'b1;
              end
            end
          end
        end

        HEAD_DELIVER: begin
          if (arrival_pop) begin
            head_flits <= head_flits + 2'd1;
            if (head_flits == 2'd2) begin
              head_state <= HEAD_IDLE;
            end
          end
        end

        HEAD_DROP: begin
          if (inbound_valid) begin
            head_flits <= head_flits + 2'd1;
            if (head_flits == 2'd2) begin
              head_state <= HEAD_IDLE;
            end
          end
        end

        default: begin
          if (write_go && write_head) begin
            head_state <= HEAD_IDLE;
          end
        end
      endcase
    end
  end

  // Live reservation table

  logic [3:0] clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 4'd0;
    end else begin
      clear_seen <= slice_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_valid <= '0;
      for (int e = 0; e < LIVE; e++) begin
        live_node[e]      <= 4'd0;
        live_requester[e] <= 2'd0;
        live_tag[e]       <= 1'b0;
        live_id[e]        <= 24'd0;
        live_slice[e]     <= 2'd0;
        live_entries[e]   <= 36'd0;
        live_desc[e]      <= 8'd0;
        live_natoms[e]    <= 3'd0;
      end
    end else begin
      // A landing move, a release and the takeover end or renew one reservation
      if (head_state == HEAD_ACT && entry_live) begin
        if (head_kind == MOVE && head_dest_node == node_id) begin
          live_valid[head_index] <= 1'b0;
        end
        if (head_kind == REQUEST && rehome_en && natoms_ok) begin
          if (head_natoms == live_natoms[head_index]) begin
            live_tag[head_index] <= head_tag;
            live_id[head_index]  <= head_id;
          end else begin
            live_valid[head_index] <= 1'b0;
          end
        end
        if (head_kind == CANCEL && head_same) begin
          live_valid[head_index] <= 1'b0;
        end
      end

      if (head_state == HEAD_ASK && ask_done && ask_granted) begin
        live_valid[head_index]     <= 1'b1;
        live_node[head_index]      <= head_node;
        live_requester[head_index] <= head_requester;
        live_tag[head_index]       <= head_tag;
        live_id[head_index]        <= head_id;
        live_slice[head_index]     <= ask_slice;
        live_entries[head_index]   <= ask_entries;
        live_desc[head_index]      <= ask_index;
        live_natoms[head_index]    <= head_natoms;
      end

      // A slice clear has already freed the entries, so no release packet is sent
      for (int e = 0; e < LIVE; e++) begin
        if (clear_seen[live_slice[e]]) begin
          live_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Inbound pops and the arrival path

  logic [255:0] patched;
  logic [255:0] release_flit;

  assign inbound_idle = head_state == HEAD_IDLE;

  assign inbound_pop = (head_state == HEAD_IDLE && inbound_skip)
                       || (head_state == HEAD_ACT && act_finish)
                       || (head_state == HEAD_DELIVER && arrival_pop)
                       || (head_state == HEAD_DROP && inbound_valid)
                       || (head_state == HEAD_SEND && write_go && write_head);

  // Flit 0 of a landing move takes the reservation's place and loses the header
  always_comb begin
    patched = inbound_data;
    if (inbound_first) begin
      patched[35:0]  = patch_entries;
      patched[51:41] = 11'd0;
      patched[59:52] = patch_desc;
      patched[62:60] = {1'b0, patch_dest};
      patched[63]    = 1'b1;
    end
  end

  always_comb begin
    release_flit = '0;
    if (head_flits == 2'd0) begin
      release_flit[35:0]  = patch_entries;
      release_flit[38:36] = patch_natoms;
      release_flit[51]    = 1'b1;
      release_flit[59:52] = patch_desc;
      release_flit[62:60] = {1'b0, patch_dest};
    end
  end

  assign arrival_valid = (head_state == HEAD_DELIVER && inbound_valid) || head_state == HEAD_RELEASE;
  assign arrival_last  = head_state == HEAD_RELEASE ? head_flits == 2'd2 : inbound_last;
  assign arrival_data  = head_state == HEAD_RELEASE ? release_flit : patched;
  assign arrival_dest  = patch_dest;

  // Outbound writes

  logic [63:0]  move_header;
  logic [255:0] requester_flit;
  logic [255:0] response_flit;

  always_comb begin
    move_header        = 64'd0;
    move_header[40:0]  = kept_descriptor[move_source];
    move_header[43:41] = MOVE;
    move_header[45]    = tag[move_source];
    move_header[47:46] = move_source;
    move_header[51:48] = node_id;
    move_header[55:52] = grant_node[move_source];
    move_header[62:60] = 3'd4;
  end

  always_comb begin
    requester_flit          = '0;
    requester_flit[40:0]    = kept_descriptor[write_slice];
    requester_flit[43:41]   = write_kind;
    requester_flit[45]      = tag[write_slice];
    requester_flit[47:46]   = write_slice;
    requester_flit[51:48]   = node_id;
    requester_flit[62:60]   = 3'd4;
    requester_flit[191:64]  = kept_record[write_slice];
  end

  // Answers, dones and returned grants repeat the head's header and record
  always_comb begin
    response_flit         = '0;
    response_flit[40:0]   = inbound_data[40:0];
    response_flit[43:41]  = write_kind;
    response_flit[44]     = response_grant;
    response_flit[51:45]  = inbound_data[51:45];
    response_flit[62:60]  = 3'd4;
    response_flit[191:64] = inbound_data[191:64];
    if (write_kind == ANSWER || write_kind == DONE) begin
      response_flit[55:52] = node_id;
    end
  end

  assign outbound_write = move_valid || write_go;

  always_comb begin
    if (move_valid) begin
      outbound_write_data = move_first ? {move_data[255:64], move_header} : move_data;
    end else if (write_head) begin
      outbound_write_data = response_flit;
    end else begin
      outbound_write_data = requester_flit;
    end
  end

endmodule
