// Working set of one lane: 16 slots of current and reference position in four groups.
// Two read ports feed the lane's operand registers through plain 16:1 muxes. The
// accumulate adds a bond's two corrections into their slots in the cycle they
// leave the lane, and a staged cluster overwrites its whole group in one cycle.
// The result port shows a group's positions with that cycle's corrections added.
module cab_working_set (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [1:0]   load_group,
  input  logic [383:0] load_cur,
  input  logic [383:0] load_ref,

  input  logic [1:0]   read_group,
  input  logic [1:0]   read_pa,
  input  logic [1:0]   read_pb,
  output logic [95:0]  read_cur_a,
  output logic [95:0]  read_cur_b,
  output logic [95:0]  read_ref_a,
  output logic [95:0]  read_ref_b,

  input  logic         early_valid,
  input  logic [1:0]   early_group,
  input  logic [1:0]   early_pa,
  input  logic [1:0]   early_pb,
  input  logic [3:0]   drop,
  input  logic [65:0]  acc_da,
  input  logic [65:0]  acc_db,

  input  logic [1:0]   result_group,
  output logic [383:0] result_pos
);

  logic [15:0][95:0] cur;
  logic [15:0][95:0] ref_pos;

  // Read ports
  logic [3:0] slot_a;
  logic [3:0] slot_b;

  assign slot_a = {read_group, read_pa};
  assign slot_b = {read_group, read_pb};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cur_a <= '0;
      read_cur_b <= '0;
      read_ref_a <= '0;
      read_ref_b <= '0;
    end else begin
      read_cur_a <= cur[slot_a];
      read_cur_b <= cur[slot_b];
      read_ref_a <= ref_pos[slot_a];
      read_ref_b <= ref_pos[slot_b];
    end
  end

  // Accumulate selects
  // The slots of a correction are known from the tolerance output of the lane,
  // five cycles ahead. We carry them beside the lane and register them one-hot,
  // so that the accumulate mux and the result port start from flop outputs.
  logic [3:0]      ahead_valid;
  logic [3:0][5:0] ahead_slots;
  logic            acc_live;
  logic [1:0]      acc_group;
  logic [1:0]      acc_pa;
  logic [1:0]      acc_pb;
  logic [15:0]     acc_hot_a;
  logic [15:0]     acc_hot_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= '0;
      ahead_slots <= '0;
      acc_live    <= 1'b0;
      acc_group   <= '0;
      acc_pa      <= '0;
      acc_pb      <= '0;
      acc_hot_a   <= '0;
      acc_hot_b   <= '0;
    end else begin
      ahead_valid <= {ahead_valid[2:0], early_valid};
      ahead_slots <= {ahead_slots[2:0], early_group, early_pa, early_pb};
      acc_live    <= ahead_valid[3];
      acc_group   <= ahead_slots[3][5:4];
      acc_pa      <= ahead_slots[3][3:2];
      acc_pb      <= ahead_slots[3][1:0];
      acc_hot_a   <= ahead_valid[3] ? (16'd1 << ahead_slots[3][5:2]) : 16'd0;
      acc_hot_b   <= ahead_valid[3] ? (16'd1 << {ahead_slots[3][5:4], ahead_slots[3][1:0]}) : 16'd0;
    end
  end

  // Accumulate sums, 32-bit wrap-around per component
  logic        acc_valid;
  logic [95:0] base_a;
  logic [95:0] base_b;
  logic [95:0] sum_a;
  logic [95:0] sum_b;

  assign acc_valid = acc_live && !drop[acc_group];

  always_comb begin
    base_a = '0;
    base_b = '0;
    for (int s = 0; s < 16; s++) begin
      base_a = base_a | ({96{acc_hot_a[s]}} & cur[s]);
      base_b = base_b | ({96{acc_hot_b[s]}} & cur[s]);
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum_a[32*c +: 32] = base_a[32*c +: 32] + {{10{acc_da[22*c+21]}}, acc_da[22*c +: 22]};
      sum_b[32*c +: 32] = base_b[32*c +: 32] + {{10{acc_db[22*c+21]}}, acc_db[22*c +: 22]};
    end
  end

  // Slot writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur     <= '0;
      ref_pos <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (load && s[3:2] == load_group) begin
          cur[s]     <= load_cur[96*s[1:0] +: 96];
          ref_pos[s] <= load_ref[96*s[1:0] +: 96];
        end else if (acc_valid && acc_hot_a[s]) begin
          cur[s] <= sum_a;
        end else if (acc_valid && acc_hot_b[s]) begin
          cur[s] <= sum_b;
        end
      end
    end
  end

  // Result of the group that finishes in this cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (acc_valid && acc_group == result_group && acc_pa == i[1:0]) begin
        result_pos[96*i +: 96] = sum_a;
      end else if (acc_valid && acc_group == result_group && acc_pb == i[1:0]) begin
        result_pos[96*i +: 96] = sum_b;
      end else begin
        result_pos[96*i +: 96] = cur[{result_group, i[1:0]}];
      end
    end
  end

endmodule
