// Finds clusters that can start and queues them for gather.
// A round-robin pick over the descriptors that are valid, idle and not known
// to wait for a load starts a poll: the descriptor is read and its atoms'
// loaded bits are checked three cycles later. A ready cluster is marked in
// flight and queued. One that is not is marked blocked until the next load,
// so unready descriptors cost one poll per load rather than one per cycle.
module cab_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] desc_valid,
  input  logic [255:0] in_flight,
  input  logic [255:0] has_ref,
  input  logic [511:0] loaded,
  input  logic         load_event,

  // descriptor memory, highest priority
  output logic         desc_read,
  output logic [7:0]   desc_read_addr,
  input  logic [63:0]  desc_read_data,

  // start
  output logic         start,
  output logic [7:0]   start_desc,

  // queue to gather
  output logic         ready_valid,
  output logic [7:0]   ready_desc,
  output logic [40:0]  ready_descriptor,
  output logic         ready_has_ref,
  input  logic         ready_take
);

  localparam int QUEUE_DEPTH = 4;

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

  // Two-level search, 16 groups of 16, to keep the path short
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

  // Candidates
  logic [255:0] blocked;
  logic [255:0] polling;
  logic [255:0] candidate;
  logic [255:0] upper;
  logic [7:0]   pointer;
  logic [7:0]   pick;
  logic         pick_valid;
  logic         issue_ok;

  logic         poll_1_valid;
  logic [7:0]   poll_1_desc;
  logic         poll_2_valid;
  logic [7:0]   poll_2_desc;
  logic         poll_3_valid;
  logic [7:0]   poll_3_desc;
  logic [63:0]  poll_3_word;
  logic [2:0]   queue_count;
  logic [2:0]   pending;

  assign candidate = desc_valid & ~in_flight & ~blocked & ~polling;
  assign upper     = candidate & ({256{1'b1}} << pointer);
  assign pick      = (|upper) ? first_of_256(upper) : first_of_256(candidate);
  assign pending   = {2'b0, poll_1_valid} + {2'b0, poll_2_valid} + {2'b0, poll_3_valid};
  assign issue_ok  = (queue_count + pending) < 3'(QUEUE_DEPTH);
  assign pick_valid = issue_ok && (|candidate);

  // Poll pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer      <= '0;
      poll_1_valid <= 1'b0;
      poll_1_desc  <= '0;
      poll_2_valid <= 1'b0;
      poll_2_desc  <= '0;
      poll_3_valid <= 1'b0;
      poll_3_desc  <= '0;
      poll_3_word  <= '0;
    end else begin
      if (pick_valid) begin
        pointer <= pick + 8'd1;
      end
      poll_1_valid <= pick_valid;
      poll_1_desc  <= pick;
      poll_2_valid <= poll_1_valid;
      poll_2_desc  <= poll_1_desc;
      poll_3_valid <= poll_2_valid;
      poll_3_desc  <= poll_2_desc;
      if (poll_2_valid) begin
        poll_3_word <= desc_read_data;
      end
    end
  end

  assign desc_read      = poll_1_valid;
  assign desc_read_addr = poll_1_desc;

  // Loaded check
  logic       atoms_loaded;
  logic [2:0] natoms;

  assign natoms = poll_3_word[38:36];

  always_comb begin
    atoms_loaded = 1'b1;
    for (int a = 0; a < 4; a++) begin
      if ((3'(a) < natoms) && !loaded[poll_3_word[9*a +: 9]]) begin
        atoms_loaded = 1'b0;
      end
    end
  end

  assign start      = poll_3_valid && atoms_loaded;
  assign start_desc = poll_3_desc;

  // Blocked and polling marks
  // A load in the cycle of a failed check wins, because the check may have
  // missed exactly that load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
      polling <= '0;
    end else begin
      for (int d = 0; d < 256; d++) begin
        if (load_event) begin
          blocked[d] <= 1'b0;
        end else if (poll_3_valid && !atoms_loaded && (poll_3_desc == 8'(d))) begin
          blocked[d] <= 1'b1;
        end
        if (pick_valid && (pick == 8'(d))) begin
          polling[d] <= 1'b1;
        end else if (poll_3_valid && (poll_3_desc == 8'(d))) begin
          polling[d] <= 1'b0;
        end
      end
    end
  end

  // Ready queue
  logic [7:0]  queue_desc [QUEUE_DEPTH];
  logic [40:0] queue_word [QUEUE_DEPTH];
  logic        queue_ref  [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_desc[i] <= '0;
        queue_word[i] <= '0;
        queue_ref[i]  <= 1'b0;
      end
      queue_tail <= '0;
    end else if (start) begin
      queue_desc[queue_tail] <= poll_3_desc;
      queue_word[queue_tail] <= poll_3_word[40:0];
      queue_ref[queue_tail]  <= has_ref[poll_3_desc];
      queue_tail             <= queue_tail + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + {1'b0, ready_take};
      queue_count <= queue_count + {2'b0, start} - {2'b0, ready_take};
    end
  end

  assign ready_valid      = (queue_count != 3'd0);
  assign ready_desc       = queue_desc[queue_head];
  assign ready_descriptor = queue_word[queue_head];
  assign ready_has_ref    = queue_ref[queue_head];

endmodule
