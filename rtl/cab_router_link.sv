// East-edge stage of both router links, with the link-up rule and both credit counts.
// From a link drop the reservation unit drains the inbound buffer in order. The router
// takes a flit on rtr_out_ only while rtr_in_up is high, which we see two cycles after it
// samples the flit, so a packet leaves the outbound buffer only once we have seen its last
// flit taken, and a drop rewinds the buffer to the first packet not taken whole. The 256
// inbound credits are granted only once the link is up, the buffer is empty and its head
// is idle.
module cab_router_link (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rtr_in_valid,
  input  logic [255:0] rtr_in_data,
  output logic         rtr_in_credit,
  input  logic         rtr_in_up,
  output logic         rtr_out_valid,
  output logic         rtr_out_last,
  output logic [255:0] rtr_out_data,
  input  logic         rtr_out_credit,
  output logic         rtr_out_up,

  output logic         link_up,
  output logic         inbound_valid,
  output logic [255:0] inbound_data,
  output logic         draining,
  input  logic         inbound_pop,
  input  logic [8:0]   inbound_count,
  input  logic         inbound_idle,
  input  logic         outbound_valid,
  input  logic         outbound_last,
  input  logic [255:0] outbound_data,
  output logic         outbound_pop,
  output logic         outbound_rewind,
  output logic [1:0]   outbound_taken
);

  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic         in_up_q;
  logic         out_credit_q;
  logic         granted;
  logic [8:0]   owed;
  logic [8:0]   held;
  logic         send;

  // Edge registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= 1'b0;
      in_data_q    <= '0;
      in_up_q      <= 1'b0;
      out_credit_q <= 1'b0;
      rtr_out_up   <= 1'b0;
    end else begin
      in_valid_q   <= rtr_in_valid;
      in_data_q    <= rtr_in_data;
      in_up_q      <= rtr_in_up;
      out_credit_q <= rtr_out_credit;
      rtr_out_up   <= 1'b1;
    end
  end

  assign link_up       = in_up_q && rtr_out_up;
  assign inbound_valid = in_valid_q && link_up;
  assign inbound_data  = in_data_q;

  // Drain after a drop

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= !link_up || (draining && !(inbound_count == 9'd0 && inbound_idle));
    end
  end

  // Inbound credits

  // A flit's credit goes back a cycle after it leaves the buffer, which keeps the
  // pop, decoded from the buffer's head, off the credit count
  logic popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= inbound_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted       <= 1'b0;
      owed          <= 9'd0;
      rtr_in_credit <= 1'b0;
    end else if (!link_up) begin
      granted       <= 1'b0;
      owed          <= 9'd0;
      rtr_in_credit <= 1'b0;
    end else if (!granted) begin
      rtr_in_credit <= 1'b0;
      if (!draining && inbound_count == 9'd0) begin
        granted <= 1'b1;
        owed    <= 9'd256;
      end
    end else begin
      rtr_in_credit <= owed != 9'd0;
      owed          <= owed - {8'd0, owed != 9'd0} + {8'd0, popped};
    end
  end

  // Outbound credits and sending

  assign send            = link_up && held != 9'd0 && outbound_valid;
  assign outbound_pop    = send;
  assign outbound_rewind = !link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 9'd0;
    end else if (!link_up) begin
      held <= 9'd0;
    end else begin
      held <= held + {8'd0, out_credit_q} - {8'd0, send};
    end
  end

  // Flits taken by the router

  // A flit sent in cycle t is on rtr_out_ in t+1, and in t+2 in_up_q shows whether the
  // router had rtr_in_up high when it sampled the flit. Flits still unconfirmed at a
  // drop are sent again with their packets.
  logic       check_valid;
  logic       check_last;
  logic [1:0] packet_flits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_last   <= 1'b0;
      packet_flits <= 2'd0;
    end else if (!link_up) begin
      check_valid  <= 1'b0;
      check_last   <= 1'b0;
      packet_flits <= 2'd0;
    end else begin
      check_valid <= rtr_out_valid;
      check_last  <= rtr_out_last;
      if (check_valid) begin
        packet_flits <= check_last ? 2'd0 : packet_flits + 2'd1;
      end
    end
  end

  assign outbound_taken = (link_up && check_valid && check_last) ? packet_flits + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_out_valid <= 1'b0;
      rtr_out_last  <= 1'b0;
      rtr_out_data  <= '0;
    end else begin
      rtr_out_valid <= send;
      rtr_out_last  <= send && outbound_last;
      if (send) begin
        rtr_out_data <= outbound_data;
      end
    end
  end

endmodule
