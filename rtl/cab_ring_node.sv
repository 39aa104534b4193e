// Register ring node on ring_clk: passes frames through one register stage,
// takes request frames whose hop count is zero, hands the access to the clk
// side over a four-phase handshake and sends the response frame once the
// acknowledge arrives.
module cab_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output logic        request,
  input  logic        acknowledge,
  output logic        held_write,
  output logic [7:0]  held_addr,
  output logic [31:0] held_data,
  input  logic [31:0] read_value
);

  logic       acknowledge_sync;
  logic [2:0] rx_byte;
  logic       rx_take;
  logic       pending;
  logic       tx_active;
  logic [2:0] tx_byte;
  logic       header;
  logic       take_now;
  logic       complete;
  logic       launch;
  logic       answered;
  logic [7:0] pass_byte;
  logic [7:0] response_byte;

  cab_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Frame decode
  assign header   = (rx_byte == 3'd0) & ring_in[7] & !ring_in[4];
  assign take_now = header & !ring_in[5] & (ring_in[3:0] == 4'd0);
  assign complete = rx_take & (rx_byte == 3'd5);

  always_comb begin
    pass_byte = ring_in;
    if (header && !ring_in[5] && ring_in[3:0] != 4'd0) begin
      pass_byte[3:0] = ring_in[3:0] - 1'b1;
    end
    if (take_now || (rx_byte != 3'd0 && rx_take)) begin
      pass_byte = 8'h00;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_byte <= '0;
      rx_take <= 1'b0;
    end else begin
      if (header) begin
        rx_byte <= 3'd1;
        rx_take <= take_now;
      end else if (rx_byte == 3'd5) begin
        rx_byte <= 3'd0;
        rx_take <= 1'b0;
      end else if (rx_byte != 3'd0) begin
        rx_byte <= rx_byte + 1'b1;
      end
    end
  end

  // Held access, deliberately without reset: a ring reset must leave the
  // address and data still while a request that the clk side saw falls.
  always_ff @(posedge ring_clk) begin
    if (take_now) begin
      held_write <= ring_in[6];
    end
    if (rx_take && rx_byte == 3'd1) begin
      held_addr <= ring_in;
    end
    for (int b = 0; b < 4; b++) begin
      if (rx_take && rx_byte == 3'(b + 2)) begin
        held_data[8*b +: 8] <= ring_in;
      end
    end
    if (answered && !held_write) begin
      held_data <= read_value;
    end
  end

  // Four-phase handshake; a new request waits for the last acknowledge to fall
  assign launch   = pending & !request & !acknowledge_sync;
  assign answered = request & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (complete) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (answered) begin
        request <= 1'b0;
      end
    end
  end

  // Response frame
  always_comb begin
    case (tx_byte)
      3'd0:    response_byte = {1'b1, held_write, 1'b1, 5'd0};
      3'd1:    response_byte = held_addr;
      3'd2:    response_byte = held_data[7:0];
      3'd3:    response_byte = held_data[15:8];
      3'd4:    response_byte = held_data[23:16];
      default: response_byte = held_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tx_active <= 1'b0;
      tx_byte   <= '0;
      ring_out  <= 8'h00;
    end else begin
      if (answered) begin
        tx_active <= 1'b1;
        tx_byte   <= '0;
      end else if (tx_active) begin
        tx_active <= tx_byte != 3'd5;
        tx_byte   <= tx_byte + 1'b1;
      end
      ring_out <= tx_active ? response_byte : pass_byte;
    end
  end

endmodule
