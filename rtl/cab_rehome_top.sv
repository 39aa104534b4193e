// Rehoming at the top: reservations, the five-port crossbar, both transit buffers and
// the router links. Slices and the router move clusters only after the destination
// has reserved room, so no packet ever waits inside the crossbar for space. A slice's
// copy for a move between nodes goes through the crossbar to its requester, and a
// move leaves for the router with its header built from that copy.
module cab_rehome_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    node_id,
  input  logic          rehome_en,
  input  logic [3:0]    slice_clear,
  input  logic [3:0]    up_valid,
  input  logic [3:0]    up_last,
  input  logic [1023:0] up_data,
  output logic [3:0]    up_credit,
  output logic [3:0]    down_valid,
  output logic [3:0]    down_last,
  output logic [1023:0] down_data,
  input  logic [3:0]    down_credit,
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
  input  logic          rtr_in_valid,
  input  logic          rtr_in_last,
  input  logic [255:0]  rtr_in_data,
  output logic          rtr_in_credit,
  input  logic          rtr_in_up,
  output logic          rtr_out_valid,
  output logic          rtr_out_last,
  output logic [255:0]  rtr_out_data,
  input  logic          rtr_out_credit,
  output logic          rtr_out_up,
  output logic          link_up,
  output logic          inbound_busy
);

  logic         link_in_valid;
  logic [255:0] link_in_data;
  logic         draining;
  logic         inbound_valid;
  logic         inbound_first;
  logic         inbound_last;
  logic [255:0] inbound_data;
  logic         inbound_pop;
  logic [8:0]   inbound_count;
  logic         inbound_idle;

  logic         arrival_valid;
  logic         arrival_last;
  logic [255:0] arrival_data;
  logic [1:0]   arrival_dest;
  logic         arrival_pop;

  logic         outbound_write;
  logic [255:0] outbound_write_data;
  logic         outbound_valid;
  logic         outbound_first;
  logic         outbound_last;
  logic [255:0] outbound_data;
  logic         outbound_pop;
  logic         outbound_rewind;
  logic [1:0]   outbound_taken;
  logic [8:0]   outbound_count;

  logic         move_hold;
  logic         move_busy;
  logic         move_valid;
  logic         move_last;
  logic [1:0]   move_source;
  logic [255:0] move_data;
  logic [3:0]   copy_ready;
  logic [3:0]   copy_take;
  logic [511:0] copy_data;

  // Reset copies

  // Each unit takes the reset from a register of its own, the same stage as the
  // crossbar's internal copies, so that no reset net spans the whole spine. The
  // rehoming logic leaves reset together with the slices.
  logic         link_rst_n;
  logic         inbound_rst_n;
  logic         outbound_rst_n;
  logic         reservation_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_rst_n        <= 1'b0;
      inbound_rst_n     <= 1'b0;
      outbound_rst_n    <= 1'b0;
      reservation_rst_n <= 1'b0;
    end else begin
      link_rst_n        <= 1'b1;
      inbound_rst_n     <= 1'b1;
      outbound_rst_n    <= 1'b1;
      reservation_rst_n <= 1'b1;
    end
  end

  // A drain can end inside a cut move, so the empty inbound buffer restarts its
  // framing before the router gets credits again
  logic         inbound_restart;

  assign inbound_restart = draining && inbound_count == 9'd0;

  // Framing on the router links is by the kind in each packet's first flit
  logic         unused_last;

  assign unused_last  = rtr_in_last;
  assign inbound_busy = inbound_count != 9'd0;

  cab_router_link u_link (
    .clk             (clk),
    .rst_n           (link_rst_n),
    .rtr_in_valid    (rtr_in_valid),
    .rtr_in_data     (rtr_in_data),
    .rtr_in_credit   (rtr_in_credit),
    .rtr_in_up       (rtr_in_up),
    .rtr_out_valid   (rtr_out_valid),
    .rtr_out_last    (rtr_out_last),
    .rtr_out_data    (rtr_out_data),
    .rtr_out_credit  (rtr_out_credit),
    .rtr_out_up      (rtr_out_up),
    .link_up         (link_up),
    .inbound_valid   (link_in_valid),
    .inbound_data    (link_in_data),
    .draining        (draining),
    .inbound_pop     (inbound_pop),
    .inbound_count   (inbound_count),
    .inbound_idle    (inbound_idle),
    .outbound_valid  (outbound_valid),
    .outbound_last   (outbound_last),
    .outbound_data   (outbound_data),
    .outbound_pop    (outbound_pop),
    .outbound_rewind (outbound_rewind),
    .outbound_taken  (outbound_taken)
  );

  cab_transit_buffer u_inbound (
    .clk       (clk),
    .rst_n     (inbound_rst_n),
    .flush     (inbound_restart),
    .rewind    (1'b0),
    .taken     (2'd0),
    .in_valid  (link_in_valid),
    .in_data   (link_in_data),
    .out_valid (inbound_valid),
    .out_first (inbound_first),
    .out_last  (inbound_last),
    .out_data  (inbound_data),
    .out_ready (inbound_pop),
    .count     (inbound_count)
  );

  // The outbound buffer keeps each packet until the router has taken it whole
  cab_transit_buffer #(
    .KEEP (1'b1)
  ) u_outbound (
    .clk       (clk),
    .rst_n     (outbound_rst_n),
    .flush     (1'b0),
    .rewind    (outbound_rewind),
    .taken     (outbound_taken),
    .in_valid  (outbound_write),
    .in_data   (outbound_write_data),
    .out_valid (outbound_valid),
    .out_first (outbound_first),
    .out_last  (outbound_last),
    .out_data  (outbound_data),
    .out_ready (outbound_pop),
    .count     (outbound_count)
  );

  cab_reservation u_reservation (
    .clk                 (clk),
    .rst_n               (reservation_rst_n),
    .node_id             (node_id),
    .rehome_en           (rehome_en),
    .slice_clear         (slice_clear),
    .req_valid           (req_valid),
    .req_dest            (req_dest),
    .req_count           (req_count),
    .ans_valid           (ans_valid),
    .ans_grant           (ans_grant),
    .ans_entries         (ans_entries),
    .ans_desc            (ans_desc),
    .ask_valid           (ask_valid),
    .ask_count           (ask_count),
    .give_valid          (give_valid),
    .give_grant          (give_grant),
    .give_entries        (give_entries),
    .give_desc           (give_desc),
    .copy_ready          (copy_ready),
    .copy_take           (copy_take),
    .copy_data           (copy_data),
    .move_hold           (move_hold),
    .move_busy           (move_busy),
    .move_valid          (move_valid),
    .move_last           (move_last),
    .move_source         (move_source),
    .move_data           (move_data),
    .link_up             (link_up),
    .outbound_count      (outbound_count),
    .outbound_pop        (outbound_pop),
    .outbound_first      (outbound_first),
    .outbound_kind       (outbound_data[43:41]),
    .outbound_requester  (outbound_data[47:46]),
    .outbound_write      (outbound_write),
    .outbound_write_data (outbound_write_data),
    .draining            (draining),
    .inbound_valid       (inbound_valid),
    .inbound_first       (inbound_first),
    .inbound_last        (inbound_last),
    .inbound_data        (inbound_data),
    .inbound_count       (inbound_count),
    .inbound_pop         (inbound_pop),
    .inbound_idle        (inbound_idle),
    .arrival_valid       (arrival_valid),
    .arrival_last        (arrival_last),
    .arrival_data        (arrival_data),
    .arrival_dest        (arrival_dest),
    .arrival_pop         (arrival_pop)
  );

  cab_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .up_valid        (up_valid),
    .up_last         (up_last),
    .up_data         (up_data),
    .up_credit       (up_credit),
    .down_valid      (down_valid),
    .down_last       (down_last),
    .down_data       (down_data),
    .down_credit     (down_credit),
    .arrival_valid   (arrival_valid),
    .arrival_last    (arrival_last),
    .arrival_data    (arrival_data),
    .arrival_dest    (arrival_dest),
    .arrival_pop     (arrival_pop),
    .outbound_hold   (move_hold),
    .outbound_busy   (move_busy),
    .outbound_valid  (move_valid),
    .outbound_last   (move_last),
    .outbound_source (move_source),
    .outbound_data   (move_data),
    .copy_ready      (copy_ready),
    .copy_take       (copy_take),
    .copy_data       (copy_data)
  );

endmodule
