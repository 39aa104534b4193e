// Register block on clk: the clk side of the ring handshake and the register map.
// An access is taken once the synchronised request is high while the
// acknowledge is low, and performed in the next cycle, even if the request has
// fallen by then (a ring reset); the acknowledge then stays high until the
// synchronised request is low. The core reset leaves the handshake alone, so
// that the ring side can still take the read value of an access acknowledged
// before the reset.
// A write to BTT_HI stores {BTT_HI, BTT_LO} in the bond-type table.
module cab_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        acknowledge,
  input  logic        held_write,
  input  logic [7:0]  held_addr,
  input  logic [31:0] held_data,
  output logic [31:0] read_value,

  output logic        cfg_load_mode,
  output logic        cfg_rehome_en,
  output logic [7:0]  cfg_cap,
  output logic [15:0] cfg_tol,
  output logic [31:0] cfg_x_lo,
  output logic [31:0] cfg_x_mid,
  output logic [31:0] cfg_x_hi,
  output logic [31:0] cfg_y_lo,
  output logic [31:0] cfg_y_mid,
  output logic [31:0] cfg_y_hi,
  output logic [31:0] cfg_inv_dt,
  output logic [3:0]  cfg_node,

  output logic        btt_write_en,
  output logic [7:0]  btt_write_addr,
  output logic [63:0] btt_write_data,

  input  logic [63:0] sts_clusters,
  input  logic [63:0] sts_capped,
  input  logic [63:0] sts_moves,
  input  logic        sts_link_up,
  input  logic        sts_inbound_busy
);

  localparam logic [31:0] ID_VALUE = 32'h0CAB_000A;

  logic        request_sync;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        access;
  logic        write_access;
  logic [7:0]  btt_addr;
  logic [31:0] btt_lo;
  logic [31:0] btt_hi;
  logic [31:0] read_mux;
  logic [1:0]  status_slice;

  // The request synchronizer has no core reset and follows the ring side
  // throughout, because the acknowledge falls only once it sees the request
  // low. The ring reset clears the request, so both settle at power-up.
  cab_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // The held access crosses as qualified data: it is copied only in the cycle
  // that takes the access, under an enable that follows from the synchronised
  // request, and the write targets are decoded from it in the same capture so
  // that the decode stays out of the path to the register enables.
  logic        take;
  logic        taken;
  logic [14:1] write_target;

  assign take = request_sync & !acknowledge & !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_data  <= '0;
      write_target <= '0;
    end else if (take) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_data  <= held_data;
      for (int a = 1; a <= 14; a++) begin
        write_target[a] <= held_addr == 8'(a);
      end
    end
  end

  // Handshake: the access is performed in the cycle after it was taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= take;
    end
  end

  // An access taken just before a reset is dropped and taken again after it.
  assign access       = taken & rst_n;
  assign write_access = access & access_write;

  // The acknowledge and the read value have no reset. The ring side may take
  // the read value at any ring edge while the acknowledge is high, so a core
  // reset must not change either of them until the request has fallen.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load_mode <= 1'b0;
      cfg_rehome_en <= 1'b0;
      cfg_cap       <= 8'd8;
      cfg_tol       <= '0;
      cfg_x_lo      <= 32'h8000_0000;
      cfg_x_mid     <= '0;
      cfg_x_hi      <= 32'h7FFF_FFFF;
      cfg_y_lo      <= 32'h8000_0000;
      cfg_y_mid     <= '0;
      cfg_y_hi      <= 32'h7FFF_FFFF;
      cfg_inv_dt    <= '0;
      btt_addr      <= '0;
      btt_lo        <= '0;
      btt_hi        <= '0;
      cfg_node      <= '0;
    end else if (write_access) begin
      if (write_target[1]) begin
        cfg_load_mode <= access_data[0];
        cfg_rehome_en <= access_data[1];
      end
      if (write_target[2]) begin
        cfg_cap <= access_data[7:0];
      end
      if (write_target[3]) begin
        cfg_tol <= access_data[15:0];
      end
      if (write_target[4]) begin
        cfg_x_lo <= access_data;
      end
      if (write_target[5]) begin
        cfg_x_mid <= access_data;
      end
      if (write_target[6]) begin
        cfg_x_hi <= access_data;
      end
      if (write_target[7]) begin
        cfg_y_lo <= access_data;
      end
      if (write_target[8]) begin
        cfg_y_mid <= access_data;
      end
      if (write_target[9]) begin
        cfg_y_hi <= access_data;
      end
      if (write_target[10]) begin
        cfg_inv_dt <= access_data;
      end
      if (write_target[11]) begin
        btt_addr <= access_data[7:0];
      end
      if (write_target[12]) begin
        btt_lo <= access_data;
      end
      if (write_target[13]) begin
        btt_hi   <= access_data;
        btt_addr <= btt_addr + 1'b1;
      end
      if (write_target[14]) begin
        cfg_node <= access_data[3:0];
      end
    end
  end

  // Table write, one cycle after the BTT_HI access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      btt_write_en   <= 1'b0;
      btt_write_addr <= '0;
      btt_write_data <= '0;
    end else begin
      btt_write_en <= write_access & write_target[13];
      if (write_access && write_target[13]) begin
        btt_write_addr <= btt_addr;
        btt_write_data <= {access_data, btt_lo};
      end
    end
  end

  // Read value, held for the ring side while the acknowledge is high
  assign status_slice = access_addr[1:0];

  always_comb begin
    read_mux = '0;
    case (access_addr[7:2])
      6'h00: begin
        case (access_addr[1:0])
          2'd0:    read_mux = ID_VALUE;
          2'd1:    read_mux = {30'd0, cfg_rehome_en, cfg_load_mode};
          2'd2:    read_mux = {24'd0, cfg_cap};
          default: read_mux = {16'd0, cfg_tol};
        endcase
      end
      6'h01: begin
        case (access_addr[1:0])
          2'd0:    read_mux = cfg_x_lo;
          2'd1:    read_mux = cfg_x_mid;
          2'd2:    read_mux = cfg_x_hi;
          default: read_mux = cfg_y_lo;
        endcase
      end
      6'h02: begin
        case (access_addr[1:0])
          2'd0:    read_mux = cfg_y_mid;
          2'd1:    read_mux = cfg_y_hi;
          2'd2:    read_mux = cfg_inv_dt;
          default: read_mux = {24'd0, btt_addr};
        endcase
      end
      6'h03: begin
        case (access_addr[1:0])
          2'd0:    read_mux = btt_lo;
          2'd1:    read_mux = btt_hi;
          2'd2:    read_mux = {28'd0, cfg_node};
          default: read_mux = '0;
        endcase
      end
      6'h04:   read_mux = {16'd0, sts_clusters[16*status_slice +: 16]};
      6'h05:   read_mux = {16'd0, sts_capped[16*status_slice +: 16]};
      6'h06:   read_mux = {16'd0, sts_moves[16*status_slice +: 16]};
      6'h07: begin
        if (access_addr[1:0] == 2'd0) begin
          read_mux = {30'd0, sts_inbound_busy, sts_link_up};
        end
      end
      default: read_mux = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_value <= read_mux;
    end
  end

endmodule
