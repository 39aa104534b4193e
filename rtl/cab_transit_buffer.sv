// Transit buffer for rehoming flits: one 256x256 macro behind a three-flit output queue.
// A flit that arrives while the macro is empty goes straight to the queue, so an
// empty buffer passes one flit a cycle. Otherwise flits are written to the macro,
// which is read only in cycles without an arrival. Reads are issued without looking at
// this cycle's pop, which keeps the pop off the macro's address path, and the third
// queue entry keeps the drain at a flit a cycle. The macro is one flit wide, so last
// is not stored: the kind in bits 43 to 41 of a packet's first flit frames it, three
// flits for a move (kind 0) and one for every other kind.
// With KEEP set (the outbound buffer) every flit is also written to the macro and stays
// there until the far end has taken its whole packet (taken), and a rewind empties the
// queue and reads again from the first packet that the far end has not taken.
module cab_transit_buffer #(
  parameter bit KEEP = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         rewind,
  input  logic [1:0]   taken,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [255:0] out_data,
  input  logic         out_ready,
  output logic [8:0]   count
);

  logic [8:0]   stored;
  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   mark;
  logic         read_pending;
  logic [255:0] read_data;
  logic [1:0]   queued;
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [2:0][255:0] queue;
  logic [1:0]   remaining;

  logic         pop;
  logic         bypass;
  logic         ram_write;
  logic         ram_read;
  logic         push;
  logic [255:0] push_data;
  logic         arrival;
  logic [1:0]   freed;
  logic [8:0]   count_next;
  logic [7:0]   mark_next;

  // Queue control

  assign pop       = out_valid && out_ready;
  assign bypass    = in_valid && (stored == 9'd0) && !read_pending && queued != 2'd3 && !rewind;
  assign ram_write = in_valid && (KEEP || !bypass) && (stored != 9'd256);
  assign ram_read  = !in_valid && (stored != 9'd0) && ({1'b0, queued} + {2'b00, read_pending} <= 3'd2)
                     && !rewind;
  assign push      = (bypass || read_pending) && !rewind;
  assign push_data = read_pending ? read_data : in_data;

  // Flits leave the count when they are popped, or with KEEP when their packet is taken
  assign arrival    = bypass || ram_write;
  assign freed      = KEEP ? taken : {1'b0, pop};
  assign count_next = count + 9'(arrival) - 9'(freed);
  assign mark_next  = mark + 8'(freed);

  // Macro

  cab_sram_256x256 u_ram (
    .clk        (clk),
    .enable     (ram_write || ram_read),
    .write      (ram_write),
    .addr       (ram_write ? write_pointer : read_pointer),
    .write_data (in_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored        <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_pending  <= 1'b0;
    end else if (flush) begin
      stored        <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      read_pending  <= 1'b0;
    end else begin
      if (ram_write) begin
        write_pointer <= write_pointer + 8'd1;
      end

      // A rewind reads every kept flit again, this cycle's arrival included
      if (rewind) begin
        read_pointer <= mark_next;
        stored       <= count_next;
      end else begin
        if (ram_read || (KEEP && bypass)) begin
          read_pointer <= read_pointer + 8'd1;
        end
        if (ram_write && !bypass) begin
          stored <= stored + 9'd1;
        end else if (ram_read) begin
          stored <= stored - 9'd1;
        end
      end
      read_pending <= ram_read;
    end
  end

  // First kept flit, the start of the oldest packet that the far end has not taken

  if (KEEP) begin : g_keep
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark <= 8'd0;
      end else if (flush) begin
        mark <= 8'd0;
      end else begin
        mark <= mark_next;
      end
    end
  end else begin : g_pass
    assign mark = 8'd0;
  end

  // Output queue

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued      <= 2'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue       <= '0;
    end else if (flush || rewind) begin
      queued      <= 2'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      if (push) begin
        queue[queue_write] <= push_data;
        queue_write        <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      queued <= queued + 2'(push) - 2'(pop);
    end
  end

  // Occupancy, kept as a register so that room and framing decisions start from a flop

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 9'd0;
    end else if (flush) begin
      count <= 9'd0;
    end else begin
      count <= count_next;
    end
  end

  // Packet framing

  logic move;

  assign move = out_data[43:41] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 2'd0;
    end else if (flush || rewind) begin
      remaining <= 2'd0;
    end else if (pop) begin
      if (out_first) begin
        remaining <= move ? 2'd2 : 2'd0;
      end else begin
        remaining <= remaining - 2'd1;
      end
    end
  end

  assign out_valid = queued != 2'd0;
  assign out_first = remaining == 2'd0;
  assign out_last  = out_first ? !move : remaining == 2'd1;


  always_comb begin
    case (queue_read)
      2'd1:    out_data = queue[1];
      2'd2:    out_data = queue[2];
      default: out_data = queue[0];
    endcase
  end

endmodule
