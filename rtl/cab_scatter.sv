// Scatter takes finished clusters from the engines one at a time, lanes in
// turn, and sends each one home or to its new slice. A cluster that leaves the
// node first sends a copy of its packet and asks the top for a place. It then
// stays parked in its buffer place while we serve the rest, and is served
// again once the latched answer is there.
module cab_scatter #(
  parameter int LANES     = 2,
  parameter int CTX_W     = 177,
  parameter int FIN_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             slice_id,
  input  logic                   rehome_en,
  input  logic [31:0]            x_lo,
  input  logic [31:0]            x_mid,
  input  logic [31:0]            x_hi,
  input  logic [31:0]            y_lo,
  input  logic [31:0]            y_mid,
  input  logic [31:0]            y_hi,

  // engines
  input  logic [LANES-1:0]       fin_valid,
  input  logic [LANES*384-1:0]   fin_pos,
  input  logic [LANES-1:0]       fin_capped,
  input  logic [LANES*CTX_W-1:0] fin_ctx,
  output logic [LANES-1:0]       fin_credit,

  // reference banks, highest priority
  output logic [1:0]             ref_write,
  output logic [7:0]             ref_write_addr,
  output logic [127:0]           ref_write_data,

  // results
  output logic                   res_valid,
  output logic [223:0]           res_data,
  output logic [10:0]            res_tag,
  output logic [1:0]             res_kind,
  input  logic                   res_accept,

  // reservation
  output logic                   req_valid,
  output logic [2:0]             req_dest,
  output logic [2:0]             req_count,
  input  logic                   ans_valid,
  input  logic                   ans_grant,
  input  logic [35:0]            ans_entries,
  input  logic [7:0]             ans_desc,

  // departing packet
  output logic                   depart_valid,
  output logic [63:0]            depart_word,
  output logic [35:0]            depart_bond_entries,
  output logic [511:0]           depart_records,
  input  logic                   depart_done,

  // entry state
  output logic                   retire,
  output logic [7:0]             retire_desc,
  output logic                   free,
  output logic [7:0]             free_desc,
  output logic [35:0]            free_entries,
  output logic [2:0]             free_natoms,
  input  logic                   free_grant,

  // status
  output logic [15:0]            count_clusters,
  output logic [15:0]            count_capped,
  output logic [15:0]            count_moves
);

  localparam int SLOT_W = (FIN_DEPTH > 1) ? $clog2(FIN_DEPTH) : 1;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  localparam logic [1:0] KIND_HOME     = 2'd0;
  localparam logic [1:0] KIND_MOVED    = 2'd1;
  localparam logic [1:0] KIND_DEPARTED = 2'd2;

  localparam logic [2:0] DEST_ROUTER = 3'd4;

  // First set bit at or after a place, in ring order
  function automatic logic [SLOT_W-1:0] ring_first(input logic [FIN_DEPTH-1:0] bits,
                                                   input logic [SLOT_W-1:0] from);
    logic [SLOT_W-1:0] found;
    found = from;
    for (int i = FIN_DEPTH - 1; i >= 0; i--) begin
      if (bits[(32'(from) + i) % FIN_DEPTH]) begin
        found = SLOT_W'((32'(from) + i) % FIN_DEPTH);
      end
    end
    return found;
  endfunction

  function automatic logic [SLOT_W-1:0] ring_next(input logic [SLOT_W-1:0] slot);
    return (32'(slot) == FIN_DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  // Finished-cluster places
  // Places fill and empty in ring order, so without a parked cluster they
  // behave as a FIFO. A parked place is skipped by both pointers until its
  // cluster leaves.
  logic [383:0]         buf_pos    [LANES][FIN_DEPTH];
  logic [CTX_W-1:0]     buf_ctx    [LANES][FIN_DEPTH];
  logic                 buf_capped [LANES][FIN_DEPTH];
  logic [FIN_DEPTH-1:0] full       [LANES];
  logic [FIN_DEPTH-1:0] parked     [LANES];
  logic [SLOT_W-1:0]    write_slot [LANES];
  logic [SLOT_W-1:0]    read_slot  [LANES];
  logic [SLOT_W-1:0]    serve_slot [LANES];
  logic [LANES-1:0]     lane_ready;
  logic                 done;
  logic                 parking;
  logic [LANE_W-1:0]    lane;
  logic [SLOT_W-1:0]    place;

  for (genvar l = 0; l < LANES; l++) begin : g_buffer
    logic              pop;
    logic              park;
    logic [SLOT_W-1:0] fill_slot;

    assign fill_slot      = ring_first(~full[l], write_slot[l]);
    assign serve_slot[l]  = ring_first(full[l] & ~parked[l], read_slot[l]);
    assign lane_ready[l]  = |(full[l] & ~parked[l]);
    assign pop            = done && (lane == LANE_W'(l));
    assign park           = parking && (lane == LANE_W'(l));
    assign fin_credit[l]  = pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int s = 0; s < FIN_DEPTH; s++) begin
          buf_pos[l][s]    <= '0;
          buf_ctx[l][s]    <= '0;
          buf_capped[l][s] <= 1'b0;
        end
        full[l]       <= '0;
        parked[l]     <= '0;
        write_slot[l] <= '0;
        read_slot[l]  <= '0;
      end else begin
        if (fin_valid[l]) begin
          buf_pos[l][fill_slot]    <= fin_pos[384*l +: 384];
          buf_ctx[l][fill_slot]    <= fin_ctx[CTX_W*l +: CTX_W];
          buf_capped[l][fill_slot] <= fin_capped[l];
          full[l][fill_slot]       <= 1'b1;
          write_slot[l]            <= ring_next(fill_slot);
        end
        if (park) begin
          parked[l][place] <= 1'b1;
        end
        if (pop) begin
          full[l][place]   <= 1'b0;
          parked[l][place] <= 1'b0;
          read_slot[l]     <= ring_next(place);
        end
      end
    end
  end

  // Parked cluster
  logic              held;
  logic [LANE_W-1:0] parked_lane;
  logic [SLOT_W-1:0] parked_slot;

  always_comb begin
    held        = 1'b0;
    parked_lane = '0;
    parked_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < FIN_DEPTH; s++) begin
        if (parked[l][s]) begin
          held        = 1'b1;
          parked_lane = LANE_W'(l);
          parked_slot = SLOT_W'(s);
        end
      end
    end
  end

  // Cluster in service
  typedef enum logic [2:0] {IDLE, TEST, ASK, COPY, SEND} state_t;

  state_t           state;
  logic [383:0]     pos;
  logic [CTX_W-1:0] ctx;
  logic             capped;
  logic [35:0]      entries;
  logic [2:0]       natoms;
  logic [1:0]       nbonds;
  logic [7:0]       desc;
  logic [127:0]     ident;
  logic [127:0]     record [4];

  assign pos     = buf_pos[lane][place];
  assign ctx     = buf_ctx[lane][place];
  assign capped  = buf_capped[lane][place];
  assign entries = ctx[35:0];
  assign natoms  = ctx[38:36];
  assign nbonds  = ctx[40:39];
  assign desc    = ctx[48:41];
  assign ident   = ctx[176:49];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      record[a] = {ident[32*a +: 32], pos[96*a +: 96]};
    end
  end

  // Lane choice, round robin
  logic              lane_found;
  logic [LANE_W-1:0] lane_next;
  logic [LANE_W-1:0] last_lane;

  always_comb begin
    lane_found = 1'b0;
    lane_next  = '0;
    for (int i = LANES; i >= 1; i--) begin
      if (lane_ready[(32'(last_lane) + i) % LANES]) begin
        lane_found = 1'b1;
        lane_next  = LANE_W'((32'(last_lane) + i) % LANES);
      end
    end
  end

  // Region test on atom 0
  logic signed [31:0] x;
  logic signed [31:0] y;
  logic [2:0]         region;

  assign x = pos[31:0];
  assign y = pos[63:32];

  always_comb begin
    if ((x < $signed(x_lo)) || (x >= $signed(x_hi)) || (y < $signed(y_lo)) || (y >= $signed(y_hi))) begin
      region = DEST_ROUTER;
    end else if (y >= $signed(y_mid)) begin
      region = (x < $signed(x_mid)) ? 3'd0 : 3'd1;
    end else begin
      region = (x < $signed(x_mid)) ? 3'd2 : 3'd3;
    end
  end

  // Sequence
  logic [1:0]  kind;
  logic [2:0]  dest;
  logic [35:0] dest_entries;
  logic [7:0]  dest_desc;
  logic [2:0]  result_index;
  logic [2:0]  write_index;
  logic        results_sent;
  logic        refs_written;
  logic        packet_sent;
  logic        result_fire;
  logic        finished;
  logic        waiting;
  logic        answered;
  logic        answer_grant;
  logic [2:0]  parked_natoms;

  assign results_sent = (result_index >= natoms);
  assign refs_written = (kind != KIND_HOME) || (write_index >= natoms);
  assign finished     = (state == SEND) && results_sent && refs_written && packet_sent;
  assign done         = finished && ((kind == KIND_HOME) || free_grant);
  assign result_fire  = res_valid && res_accept;
  assign parking      = (state == COPY) && depart_done;

  // While a cluster is parked no other cluster asks, so the copy's entries
  // and descriptor stay in dest_entries and dest_desc for its move.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      lane          <= '0;
      place         <= '0;
      last_lane     <= LANE_W'(LANES - 1);
      kind          <= KIND_HOME;
      dest          <= '0;
      dest_entries  <= '0;
      dest_desc     <= '0;
      result_index  <= '0;
      write_index   <= '0;
      packet_sent   <= 1'b0;
      waiting       <= 1'b0;
      answered      <= 1'b0;
      answer_grant  <= 1'b0;
      parked_natoms <= '0;
    end else begin
      case (state)
        IDLE: begin
          result_index <= '0;
          write_index  <= '0;
          kind         <= KIND_HOME;
          packet_sent  <= 1'b1;
          if (answered) begin
            lane        <= parked_lane;
            place       <= parked_slot;
            dest        <= DEST_ROUTER;
            kind        <= answer_grant ? KIND_DEPARTED : KIND_HOME;
            packet_sent <= !answer_grant;
            answered    <= 1'b0;
            state       <= SEND;
          end else if (lane_found) begin
            lane      <= lane_next;
            place     <= serve_slot[lane_next];
            last_lane <= lane_next;
            state     <= rehome_en ? TEST : SEND;
          end
        end
        TEST: begin
          dest <= region;
          if ((region == {1'b0, slice_id}) || held) begin
            state <= SEND;
          end else if (region == DEST_ROUTER) begin
            dest_entries <= entries;
            dest_desc    <= desc;
            packet_sent  <= 1'b0;
            state        <= COPY;
          end else begin
            state <= ASK;
          end
        end
        ASK: begin
          if (ans_valid) begin
            state <= SEND;
            if (ans_grant) begin
              kind         <= KIND_MOVED;
              dest_entries <= ans_entries;
              dest_desc    <= ans_desc;
              packet_sent  <= 1'b0;
            end
          end
        end
        COPY: begin
          if (depart_done) begin
            waiting       <= 1'b1;
            parked_natoms <= natoms;
            state         <= IDLE;
          end
        end
        SEND: begin
          if (result_fire) begin
            result_index <= result_index + 3'd1;
          end
          if (|ref_write) begin
            write_index <= write_index + 3'd1;
          end
          if (depart_done) begin
            packet_sent <= 1'b1;
          end
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (waiting && ans_valid) begin
        waiting      <= 1'b0;
        answered     <= 1'b1;
        answer_grant <= ans_grant;
      end
    end
  end

  // Results
  logic [8:0] result_entry;
  logic [8:0] moved_entry;

  assign result_entry = entries[9*result_index[1:0] +: 9];
  assign moved_entry  = dest_entries[9*result_index[1:0] +: 9];
  assign res_valid    = (state == SEND) && !results_sent;
  assign res_data     = {96'd0, record[result_index[1:0]]};
  assign res_tag      = (kind == KIND_MOVED) ? {dest[1:0], moved_entry} : {slice_id, result_entry};
  assign res_kind     = kind;

  // References
  // Scatter has the reference banks first. Gather reads a cluster's
  // references only after its in-flight mark is cleared below, and arrivals
  // write only reserved entries, so no other access meets these addresses.
  logic [8:0] write_entry;

  assign write_entry    = entries[9*write_index[1:0] +: 9];
  assign ref_write[0]   = (state == SEND) && (kind == KIND_HOME) && (write_index < natoms) && !write_entry[0];
  assign ref_write[1]   = (state == SEND) && (kind == KIND_HOME) && (write_index < natoms) && write_entry[0];
  assign ref_write_addr = write_entry[8:1];
  assign ref_write_data = record[write_index[1:0]];

  // Reservation
  // A router request stays up while other clusters are served, so its
  // destination and count come from the parked cluster.
  assign req_valid = (state == ASK) || waiting;
  assign req_dest  = waiting ? DEST_ROUTER : dest;
  assign req_count = waiting ? parked_natoms : natoms;

  // Departure
  logic [35:0] packet_entries;
  logic        copy_mark;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      packet_entries[9*a +: 9] = (3'(a) < natoms) ? dest_entries[9*a +: 9] : 9'd0;
      depart_records[128*a +: 128] = (3'(a) < natoms) ? record[a] : 128'd0;
    end
  end

  assign copy_mark           = (state == COPY);
  assign depart_valid        = ((state == SEND) || (state == COPY)) && !packet_sent;
  assign depart_word         = {1'b0, dest, dest_desc, copy_mark, 10'd0, nbonds, natoms, packet_entries};
  assign depart_bond_entries = entries;

  // Entry state
  assign retire       = done && (kind == KIND_HOME);
  assign retire_desc  = desc;
  assign free         = finished && (kind != KIND_HOME);
  assign free_desc    = desc;
  assign free_entries = entries;
  assign free_natoms  = natoms;

  // Status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_clusters <= '0;
      count_capped   <= '0;
      count_moves    <= '0;
    end else if (done) begin
      count_clusters <= count_clusters + 16'd1;
      count_capped   <= count_capped + {15'd0, capped};
      count_moves    <= count_moves + {15'd0, (kind != KIND_HOME)};
    end
  end

endmodule
