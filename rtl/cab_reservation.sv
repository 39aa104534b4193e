// Reservation unit: serves one reservation at a time, round-robin over the four slices
// and the packet at the head of the inbound buffer. The choice is registered and acted
// on in the next cycle. A slice destination is asked, and its give is registered and
// then passed back as the answer. The router is granted while the link is up
// and the outbound buffer has room for three flits beyond those already reserved. An
// arrival asks the slices in turn; once granted, its flit 0 leaves with the new entries,
// descriptor index and destination, and after four refusals it waits 16 cycles.
module cab_reservation (
  input  logic          clk,
  input  logic          rst_n,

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

  input  logic          link_up,
  input  logic [8:0]    outbound_count,
  input  logic          outbound_write,

  input  logic          inbound_valid,
  input  logic          inbound_first,
  input  logic          inbound_last,
  input  logic [255:0]  inbound_data,
  input  logic [8:0]    inbound_count,
  input  logic          inbound_flush,
  output logic          inbound_pop,
  output logic          inbound_claimed,

  output logic          arrival_valid,
  output logic          arrival_last,
  output logic [255:0]  arrival_data,
  output logic [1:0]    arrival_dest,
  input  logic          arrival_pop
);

  localparam int ARRIVAL = 4;

  logic        waiting;
  logic [2:0]  asker;
  logic [1:0]  target;
  logic [2:0]  turn;
  logic [3:0]  served;
  logic [8:0]  reserved;
  logic        released;
  logic        dropping;
  logic [1:0]  next_slice;
  logic [1:0]  refusals;
  logic [4:0]  backoff;
  logic [35:0] patch_entries;
  logic [7:0]  patch_desc;
  logic [1:0]  patch_dest;

  // Candidates

  logic [4:0] eligible;
  logic [2:0] natoms;
  logic       natoms_ok;

  assign natoms    = inbound_data[38:36];
  assign natoms_ok = natoms >= 3'd2 && natoms <= 3'd4;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = req_valid[s] && !served[s];
    end
    eligible[ARRIVAL] = inbound_valid && inbound_first && inbound_count >= 9'd3
                        && !released && !dropping && backoff == 5'd0 && link_up;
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
  logic [3:0]  to_router;
  logic [2:0]  chosen_index;
  logic [2:0]  chosen_dest;
  logic [2:0]  chosen_count;
  logic [10:0] router_need;
  logic        router_room;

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

  // Room is registered; two router grants are at least two cycles apart, so it is never stale
  assign router_need = {2'b00, outbound_count} + {2'b00, reserved} + 11'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      router_room <= 1'b0;
    end else begin
      router_room <= link_up && router_need <= 11'd256;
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

  logic router_grant;

  // Router requests are marked at the pick, which keeps the destination mux off the count
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      to_router[s] = req_dest[3*s +: 3] == 3'd4;
    end
  end

  assign router_grant = picked && chosen_router && router_room;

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
      released      <= 1'b0;
      dropping      <= 1'b0;
      next_slice    <= 2'd0;
      refusals      <= 2'd0;
      backoff       <= 5'd0;
      patch_entries <= 36'd0;
      patch_desc    <= 8'd0;
      patch_dest    <= 2'd0;
      ans_valid     <= 4'd0;
      ans_grant     <= 4'd0;
      ans_entries   <= '0;
      ans_desc      <= '0;
      ask_valid     <= 4'd0;
      ask_count     <= '0;
    end else begin
      ans_valid <= 4'd0;
      ask_valid <= 4'd0;

      for (int s = 0; s < 4; s++) begin
        if (!req_valid[s]) begin
          served[s] <= 1'b0;
        end
      end

      if (backoff != 5'd0) begin
        backoff <= backoff - 5'd1;
      end

      if (inbound_pop && inbound_last) begin
        released <= 1'b0;
        dropping <= 1'b0;
      end
      if (inbound_flush) begin
        dropping <= 1'b0;
      end

      if (!waiting && !picked) begin
        if (|pick) begin
          picked        <= 1'b1;
          chosen        <= pick;
          chosen_router <= |(pick[3:0] & to_router);
        end
      end else if (picked) begin
        picked        <= 1'b0;
        chosen        <= 5'd0;
        chosen_router <= 1'b0;
        turn   <= chosen_index;
        if (!chosen[ARRIVAL]) begin
          if (chosen_dest <= 3'd3) begin
            waiting                            <= 1'b1;
            asker                              <= chosen_index;
            target                             <= chosen_dest[1:0];
            ask_valid[chosen_dest[1:0]]        <= 1'b1;
            for (int s = 0; s < 4; s++) begin
              if (chosen_dest[1:0] == 2'(s)) begin
                ask_count[3*s +: 3] <= chosen_count;
              end
            end
          end else begin
            served[chosen_index[1:0]]               <= 1'b1;
            ans_valid[chosen_index[1:0]]            <= 1'b1;
            ans_grant[chosen_index[1:0]]            <= router_grant;
            for (int s = 0; s < 4; s++) begin
              if (chosen_index[1:0] == 2'(s)) begin
                ans_entries[36*s +: 36] <= 36'd0;
                ans_desc[8*s +: 8]      <= 8'd0;
              end
            end
          end
        end else begin
          if (natoms_ok) begin
            waiting                  <= 1'b1;
            asker                    <= 3'(ARRIVAL);
            target                   <= next_slice;
            ask_valid[next_slice]    <= 1'b1;
            for (int s = 0; s < 4; s++) begin
              if (next_slice == 2'(s)) begin
                ask_count[3*s +: 3] <= natoms;
              end
            end
          end else begin
            dropping <= 1'b1;
          end
        end
      end else if (give_seen) begin
        if (asker != 3'(ARRIVAL)) begin
          waiting                         <= 1'b0;
          served[asker[1:0]]              <= 1'b1;
          ans_valid[asker[1:0]]           <= 1'b1;
          ans_grant[asker[1:0]]           <= give_ok;
          for (int s = 0; s < 4; s++) begin
            if (asker[1:0] == 2'(s)) begin
              ans_entries[36*s +: 36] <= give_atoms;
              ans_desc[8*s +: 8]      <= give_index;
            end
          end
        end else if (give_ok) begin
          waiting       <= 1'b0;
          released      <= 1'b1;
          patch_entries <= give_atoms;
          patch_desc    <= give_index;
          patch_dest    <= target;
          next_slice    <= target + 2'd1;
          refusals      <= 2'd0;
        end else if (refusals == 2'd3 || !link_up) begin
          waiting    <= 1'b0;
          next_slice <= target + 2'd1;
          refusals   <= 2'd0;
          if (refusals == 2'd3) begin
            backoff <= 5'd16;
          end
        end else begin
          refusals                      <= refusals + 2'd1;
          next_slice                    <= target + 2'd1;
          target                        <= target + 2'd1;
          ask_valid[target + 2'd1]      <= 1'b1;
          for (int s = 0; s < 4; s++) begin
            if (target + 2'd1 == 2'(s)) begin
              ask_count[3*s +: 3] <= natoms;
            end
          end
        end
      end
    end
  end

  // Outbound reservations, three flits per router grant

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 9'd0;
    end else begin
      reserved <= reserved + (router_grant ? 9'd3 : 9'd0) - {8'd0, outbound_write && reserved != 9'd0};
    end
  end

  // Arrival path with flit 0 patched

  logic [255:0] patched;

  always_comb begin
    patched = inbound_data;
    if (inbound_first) begin
      patched[35:0]  = patch_entries;
      patched[59:52] = patch_desc;
      patched[62:60] = {1'b0, patch_dest};
      patched[63]    = 1'b1;
    end
  end

  assign arrival_valid   = released && inbound_valid;
  assign arrival_last    = inbound_last;
  assign arrival_data    = patched;
  assign arrival_dest    = patch_dest;
  assign inbound_pop     = (released && arrival_pop) || (dropping && inbound_valid);
  assign inbound_claimed = released || (waiting && asker == 3'(ARRIVAL)) || (picked && chosen[ARRIVAL]);

endmodule
