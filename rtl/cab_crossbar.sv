// Rehoming crossbar: four slice inputs and the arrival path in, four slices and the
// outbound buffer out, whole three-flit packets routed by flit 0 bits [62:60].
// Every input's head is a register, and each output picks a packet round-robin in
// one cycle and then moves it a flit a cycle, so the data multiplexer sees only
// registers on its data and its select. A slice packet marked in bit 51 is a copy
// for the slice's router requester, read out of its input only while that requester
// can take it, and one with a destination above 4 is read and dropped so that its
// input never hangs.
module cab_crossbar (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    up_valid,
  input  logic [3:0]    up_last,
  input  logic [1023:0] up_data,
  output logic [3:0]    up_credit,
  output logic [3:0]    down_valid,
  output logic [3:0]    down_last,
  output logic [1023:0] down_data,
  input  logic [3:0]    down_credit,

  input  logic          arrival_valid,
  input  logic          arrival_last,
  input  logic [255:0]  arrival_data,
  input  logic [1:0]    arrival_dest,
  output logic          arrival_pop,
  input  logic          outbound_hold,
  output logic          outbound_busy,
  output logic          outbound_valid,
  output logic          outbound_last,
  output logic [1:0]    outbound_source,
  output logic [255:0]  outbound_data,

  input  logic [3:0]    copy_ready,
  output logic [3:0]    copy_take,
  output logic [511:0]  copy_data
);

  localparam int INPUTS  = 5;
  localparam int OUTPUTS = 7;
  localparam int BODY    = 3;
  localparam int DEPTH   = BODY + 1;
  localparam int OUTBOUND = 4;
  localparam int DROP    = 5;
  localparam int COPY    = 6;

  // Reset copies

  // The reset is registered once more for each group of registers, so that no
  // single net takes it across the whole crossbar. Every copy is the same stage.
  logic                control_rst_n;
  logic [INPUTS-1:0]   head_rst_n;
  logic [3:0]          body_rst_n;
  logic [4:0]          output_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_rst_n <= 1'b0;
      head_rst_n    <= '0;
      body_rst_n    <= '0;
      output_rst_n  <= '0;
    end else begin
      control_rst_n <= 1'b1;
      head_rst_n    <= '1;
      body_rst_n    <= '1;
      output_rst_n  <= '1;
    end
  end

  // Input heads

  logic [INPUTS-1:0]            head_valid;
  logic [INPUTS-1:0]            head_last;
  logic [INPUTS-1:0][255:0]     head_data;
  logic [INPUTS-1:0][2:0]       head_output;
  logic [INPUTS-1:0]            head_pop;
  logic [INPUTS-1:0]            head_load;

  assign head_load = ~head_valid | head_pop;

  // Receive buffers of the slice inputs

  // The head of each buffer is a register loaded ahead of its pop, so the output
  // multiplexers see flopped data. Three body entries behind it make up the depth
  // of four that the credits grant. Every arriving flit is written to the body,
  // even one that goes straight to the head, which keeps the late pop off the
  // write enables. The credits guarantee that the slot written is free.
  logic [3:0][BODY-1:0][256:0]  body;
  logic [3:0][1:0]              body_write;
  logic [3:0][1:0]              body_read;
  logic [3:0][1:0]              body_count;
  logic [3:0][2:0]              owed;

  for (genvar i = 0; i < 4; i++) begin : g_input
    logic         body_ready;
    logic         fill;
    logic [256:0] body_head;
    logic [256:0] next_head;

    assign body_ready = body_count[i] != 2'd0;
    assign fill       = head_load[i] && (body_ready || up_valid[i]);

    always_comb begin
      case (body_read[i])
        2'd1:    body_head = body[i][1];
        2'd2:    body_head = body[i][2];
        default: body_head = body[i][0];
      endcase
    end

    assign next_head = body_ready ? body_head : {up_last[i], up_data[256*i +: 256]};

    always_ff @(posedge clk) begin
      if (!head_rst_n[i]) begin
        head_valid[i] <= 1'b0;
      end else if (head_load[i]) begin
        head_valid[i] <= body_ready || up_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!head_rst_n[i]) begin
        head_last[i]   <= 1'b0;
        head_data[i]   <= '0;
        head_output[i] <= 3'd0;
      end else if (fill) begin
        head_last[i]   <= next_head[256];
        head_data[i]   <= next_head[255:0];
        if (next_head[51]) begin
          head_output[i] <= 3'(COPY);
        end else if (next_head[62:60] <= 3'd4) begin
          head_output[i] <= next_head[62:60];
        end else begin
          head_output[i] <= 3'(DROP);
        end
      end
    end

    for (genvar k = 0; k < BODY; k++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!body_rst_n[i]) begin
          body[i][k] <= '0;
        end else if (up_valid[i] && body_write[i] == 2'(k)) begin
          body[i][k] <= {up_last[i], up_data[256*i +: 256]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!head_rst_n[i]) begin
        body_write[i] <= 2'd0;
        body_read[i]  <= 2'd0;
        body_count[i] <= 2'd0;
      end else begin
        if (up_valid[i]) begin
          body_write[i] <= (body_write[i] == 2'(BODY - 1)) ? 2'd0 : body_write[i] + 2'd1;
        end
        if (fill) begin
          body_read[i] <= (body_read[i] == 2'(BODY - 1)) ? 2'd0 : body_read[i] + 2'd1;
        end
        body_count[i] <= body_count[i] + 2'(up_valid[i]) - 2'(fill);
      end
    end

    // One credit a cycle after reset until the depth is granted, then one per flit read
    always_ff @(posedge clk) begin
      if (!head_rst_n[i]) begin
        owed[i]      <= 3'(DEPTH);
        up_credit[i] <= 1'b0;
      end else begin
        up_credit[i] <= owed[i] != 3'd0;
        owed[i]      <= owed[i] - 3'(owed[i] != 3'd0) + 3'(head_pop[i]);
      end
    end
  end

  // Arrival head, taken from the reservation unit whenever the register frees

  assign arrival_pop = arrival_valid && head_load[4];

  always_ff @(posedge clk) begin
    if (!head_rst_n[4]) begin
      head_valid[4] <= 1'b0;
    end else if (head_load[4]) begin
      head_valid[4] <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_rst_n[4]) begin
      head_last[4]   <= 1'b0;
      head_data[4]   <= '0;
      head_output[4] <= 3'd0;
    end else if (arrival_pop) begin
      head_last[4]   <= arrival_last;
      head_data[4]   <= arrival_data;
      head_output[4] <= {1'b0, arrival_dest};
    end
  end

  // Packet arbitration, round-robin per output

  logic [OUTPUTS-1:0]              busy;
  logic [OUTPUTS-1:0][INPUTS-1:0]  owner;
  logic [OUTPUTS-1:0][INPUTS-1:0]  last_owner;
  logic [INPUTS-1:0]               locked;
  logic [OUTPUTS-1:0][INPUTS-1:0]  request;
  logic [OUTPUTS-1:0][INPUTS-1:0]  pick;
  logic [OUTPUTS-1:0]              move;
  logic [OUTPUTS-1:0]              open;
  logic [3:0][5:0]                 credits;
  logic [3:0]                      has_credit;

  logic [INPUTS-1:0]               copy_open;

  // An output's owner is zero while it is idle, so the owner alone gates a move
  assign open = {3'b111, has_credit};

  // A copy leaves its input only while its requester can take it, and the arrival
  // path never carries one. No new packet starts to the outbound buffer while the
  // reservation unit holds it for a one-flit packet.
  assign copy_open = {1'b0, copy_ready};

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_arbiter
    logic [2*INPUTS-1:0] doubled;
    logic [2*INPUTS-1:0] mask;
    logic [2*INPUTS-1:0] masked;
    logic [2*INPUTS-1:0] first;

    for (genvar i = 0; i < INPUTS; i++) begin : g_request
      if (o == COPY) begin : g_copy
        assign request[o][i] = head_valid[i] && !locked[i] && head_output[i] == 3'(o) && copy_open[i];
      end else if (o == OUTBOUND) begin : g_outbound
        assign request[o][i] = head_valid[i] && !locked[i] && head_output[i] == 3'(o) && !outbound_hold;
      end else begin : g_other
        assign request[o][i] = head_valid[i] && !locked[i] && head_output[i] == 3'(o);
      end
    end

    // Inputs after the last owner come first; the doubled vector wraps the search
    assign doubled = {request[o], request[o]};
    always_comb begin
      mask = '0;
      for (int k = 0; k < 2 * INPUTS; k++) begin
        if (k > INPUTS - 1) begin
          mask[k] = 1'b1;
        end else begin
          for (int j = 0; j < INPUTS; j++) begin
            if (last_owner[o][j] && k > j) begin
              mask[k] = 1'b1;
            end
          end
        end
      end
    end
    assign masked = doubled & mask;
    assign first  = masked & (~masked + 1'b1);
    assign pick[o] = first[INPUTS-1:0] | first[2*INPUTS-1:INPUTS];

    assign move[o] = |(owner[o] & head_valid) && open[o];

    always_ff @(posedge clk) begin
      if (!control_rst_n) begin
        busy[o]       <= 1'b0;
        owner[o]      <= '0;
        last_owner[o] <= '0;
      end else if (!busy[o]) begin
        if (|request[o]) begin
          busy[o]       <= 1'b1;
          owner[o]      <= pick[o];
          last_owner[o] <= pick[o];
        end
      end else if (move[o] && |(owner[o] & head_last)) begin
        busy[o]  <= 1'b0;
        owner[o] <= '0;
      end
    end
  end

  // Input side of a moving packet

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      head_pop[i] = 1'b0;
      for (int o = 0; o < OUTPUTS; o++) begin
        if (owner[o][i] && open[o]) begin
          head_pop[i] = head_valid[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      locked <= '0;
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        if (head_pop[i] && head_last[i]) begin
          locked[i] <= 1'b0;
        end else begin
          for (int o = 0; o < OUTPUTS; o++) begin
            if (!busy[o] && pick[o][i]) begin
              locked[i] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Output registers

  logic [OUTPUTS-1:0][255:0] selected;

  always_comb begin
    for (int o = 0; o < OUTPUTS; o++) begin
      selected[o] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        if (owner[o][i]) begin
          selected[o] = selected[o] | head_data[i];
        end
      end
    end
  end

  for (genvar o = 0; o < 4; o++) begin : g_down
    logic       selected_last;
    logic [5:0] next_credits;

    assign selected_last = |(owner[o] & head_last);
    assign next_credits  = credits[o] + 6'(down_credit[o]) - 6'(move[o]);

    always_ff @(posedge clk) begin
      if (!output_rst_n[o]) begin
        down_valid[o]           <= 1'b0;
        down_last[o]            <= 1'b0;
        down_data[256*o +: 256] <= '0;
        credits[o]              <= 6'd0;
        has_credit[o]           <= 1'b0;
      end else begin
        down_valid[o] <= move[o];
        down_last[o]  <= move[o] && selected_last;
        if (move[o]) begin
          down_data[256*o +: 256] <= selected[o];
        end
        credits[o]    <= next_credits;
        has_credit[o] <= next_credits != 6'd0;
      end
    end
  end

  // Outbound buffer and copies

  logic [1:0] outbound_owner;

  always_comb begin
    outbound_owner = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (owner[OUTBOUND][i]) begin
        outbound_owner = 2'(i);
      end
    end
  end

  assign outbound_busy = busy[OUTBOUND];

  always_ff @(posedge clk) begin
    if (!output_rst_n[4]) begin
      outbound_valid  <= 1'b0;
      outbound_last   <= 1'b0;
      outbound_source <= 2'd0;
      outbound_data   <= '0;
    end else begin
      outbound_valid <= move[OUTBOUND];
      outbound_last  <= move[OUTBOUND] && |(owner[OUTBOUND] & head_last);
      if (move[OUTBOUND]) begin
        outbound_source <= outbound_owner;
        outbound_data   <= selected[OUTBOUND];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_copy_out
    assign copy_take[i]            = head_pop[i] && owner[COPY][i];
    assign copy_data[128*i +: 128] = head_data[i][127:0];
  end

endmodule
