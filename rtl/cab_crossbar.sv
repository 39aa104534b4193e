// Rehoming crossbar: four slice inputs and the arrival path in, four slices and the
// outbound buffer out, whole three-flit packets routed by flit 0 bits [62:60].
// Each output picks a packet round-robin in one cycle and then moves it a flit a
// cycle, so the data multiplexer is selected by a register. A slice packet with a
// destination above 4 is read and dropped so that its input never hangs.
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
  output logic          outbound_valid,
  output logic [255:0]  outbound_data
);

  localparam int INPUTS  = 5;
  localparam int OUTPUTS = 6;
  localparam int DEPTH   = 4;
  localparam int DROP    = 5;

  // Receive buffers of the slice inputs

  logic [3:0][DEPTH-1:0][256:0] fifo;
  logic [3:0][1:0]              fifo_write;
  logic [3:0][1:0]              fifo_read;
  logic [3:0][2:0]              fifo_count;
  logic [3:0][2:0]              owed;

  logic [INPUTS-1:0]            head_valid;
  logic [INPUTS-1:0]            head_last;
  logic [INPUTS-1:0][255:0]     head_data;
  logic [INPUTS-1:0][2:0]       head_output;
  logic [INPUTS-1:0]            head_pop;

  for (genvar i = 0; i < 4; i++) begin : g_input
    logic [256:0] head;

    assign head           = fifo[i][fifo_read[i]];
    assign head_valid[i]  = fifo_count[i] != 3'd0;
    assign head_last[i]   = head[256];
    assign head_data[i]   = head[255:0];
    assign head_output[i] = (head[62:60] <= 3'd4) ? head[62:60] : 3'(DROP);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo[i]       <= '0;
        fifo_write[i] <= 2'd0;
        fifo_read[i]  <= 2'd0;
        fifo_count[i] <= 3'd0;
      end else begin
        if (up_valid[i] && fifo_count[i] != 3'(DEPTH)) begin
          fifo[i][fifo_write[i]] <= {up_last[i], up_data[256*i +: 256]};
          fifo_write[i]          <= fifo_write[i] + 2'd1;
        end
        if (head_pop[i]) begin
          fifo_read[i] <= fifo_read[i] + 2'd1;
        end
        fifo_count[i] <= fifo_count[i] + 3'(up_valid[i] && fifo_count[i] != 3'(DEPTH)) - 3'(head_pop[i]);
      end
    end

    // One credit a cycle after reset until the depth is granted, then one per flit read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed[i]      <= 3'(DEPTH);
        up_credit[i] <= 1'b0;
      end else begin
        up_credit[i] <= owed[i] != 3'd0;
        owed[i]      <= owed[i] - 3'(owed[i] != 3'd0) + 3'(head_pop[i]);
      end
    end
  end

  assign head_valid[4]  = arrival_valid;
  assign head_last[4]   = arrival_last;
  assign head_data[4]   = arrival_data;
  assign head_output[4] = {1'b0, arrival_dest};
  assign arrival_pop    = head_pop[4];

  // Packet arbitration, round-robin per output

  logic [OUTPUTS-1:0]              busy;
  logic [OUTPUTS-1:0][INPUTS-1:0]  owner;
  logic [OUTPUTS-1:0][INPUTS-1:0]  last_owner;
  logic [INPUTS-1:0]               locked;
  logic [OUTPUTS-1:0][INPUTS-1:0]  request;
  logic [OUTPUTS-1:0][INPUTS-1:0]  pick;
  logic [OUTPUTS-1:0]              move;
  logic [3:0][5:0]                 credits;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_arbiter
    logic [2*INPUTS-1:0] doubled;
    logic [2*INPUTS-1:0] mask;
    logic [2*INPUTS-1:0] masked;
    logic [2*INPUTS-1:0] first;

    for (genvar i = 0; i < INPUTS; i++) begin : g_request
      assign request[o][i] = head_valid[i] && !locked[i] && head_output[i] == 3'(o);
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

    if (o < 4) begin : g_credit
      assign move[o] = busy[o] && |(owner[o] & head_valid) && credits[o] != 6'd0;
    end else begin : g_free
      assign move[o] = busy[o] && |(owner[o] & head_valid);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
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
    head_pop = '0;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (move[o]) begin
        head_pop = head_pop | owner[o];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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
    logic selected_last;

    assign selected_last = |(owner[o] & head_last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        down_valid[o]            <= 1'b0;
        down_last[o]             <= 1'b0;
        down_data[256*o +: 256]  <= '0;
        credits[o]               <= 6'd0;
      end else begin
        down_valid[o] <= move[o];
        down_last[o]  <= move[o] && selected_last;
        if (move[o]) begin
          down_data[256*o +: 256] <= selected[o];
        end
        credits[o] <= credits[o] + 6'(down_credit[o]) - 6'(move[o]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outbound_valid <= 1'b0;
      outbound_data  <= '0;
    end else begin
      outbound_valid <= move[4];
      if (move[4]) begin
        outbound_data <= selected[4];
      end
    end
  end

endmodule
