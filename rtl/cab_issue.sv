// Issue control of one lane: the window rotation and the per-group cluster state.
// Four windows of three cycles run in a fixed rotation, one per slot group, and a
// group issues its bond b in cycle b of its window. The read selects for a cycle
// are registered one cycle ahead, so the working-set read sees only flop outputs.
// The last cycle of a window is the turnover cycle of the next group and the
// decision cycle of the group after it.
module cab_issue #(
  parameter int CTX_W = 192
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      cfg_tol,

  input  logic             stage_valid,
  output logic             stage_take,
  input  logic [191:0]     stage_bonds,
  input  logic [1:0]       stage_nbonds,
  input  logic [CTX_W-1:0] stage_ctx,

  input  logic [3:0]       finish,
  output logic [3:0]       group_valid,
  output logic             decide_ahead,
  output logic             turn_now,
  output logic             turn_open,
  output logic [1:0]       turn_group,
  output logic [1:0]       decide_group,
  output logic [CTX_W-1:0] turn_ctx,

  output logic [1:0]       read_group,
  output logic [1:0]       read_pa,
  output logic [1:0]       read_pb,

  output logic             lane_valid,
  output logic [7:0]       lane_tag,
  output logic [35:0]      lane_d2,
  output logic [11:0]      lane_wa,
  output logic [11:0]      lane_wb,
  output logic [15:0]      lane_tol
);

  logic [1:0] window;
  logic [1:0] cycle;

  logic [3:0][191:0]     bonds;
  logic [3:0][1:0]       nbonds;
  logic [3:0][CTX_W-1:0] ctx;

  logic       read_valid;
  logic [1:0] read_bond;

  function automatic logic [63:0] bond_entry(logic [191:0] entries, logic [1:0] index);
    case (index)
      2'd0:    return entries[63:0];
      2'd1:    return entries[127:64];
      default: return entries[191:128];
    endcase
  endfunction

  // Rotation
  assign decide_ahead = (cycle == 2'd1);
  assign turn_now     = (cycle == 2'd2);
  assign turn_group   = window + 2'd1;
  assign decide_group = window + 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      cycle  <= '0;
    end else if (turn_now) begin
      window <= window + 2'd1;
      cycle  <= '0;
    end else begin
      cycle <= cycle + 2'd1;
    end
  end

  // Turnover
  // Whether the next group is free is known a cycle ahead, because its decision
  // was made in the last cycle of the window before. The group's data registers
  // load in every open turnover, staged cluster or not, so that stage_valid
  // drives no wide enable. A group without a cluster ignores its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_open <= 1'b0;
    end else begin
      turn_open <= decide_ahead && (!group_valid[window + 2'd1] || finish[window + 2'd1]);
    end
  end

  assign stage_take = turn_open && stage_valid;
  assign turn_ctx   = ctx[turn_group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bonds  <= '0;
      nbonds <= '0;
      ctx    <= '0;
    end else if (turn_open) begin
      bonds[turn_group]  <= stage_bonds;
      nbonds[turn_group] <= stage_nbonds;
      ctx[turn_group]    <= stage_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
    end else if (turn_now) begin
      group_valid[turn_group] <= stage_take || (group_valid[turn_group] && !finish[turn_group]);
    end
  end

  // Read selects for the next cycle
  logic [1:0]  next_group;
  logic [1:0]  next_bond;
  logic        next_live;
  logic [1:0]  next_nbonds;
  logic [63:0] next_entry;

  assign next_group = turn_now ? turn_group : window;
  assign next_bond  = turn_now ? 2'd0 : cycle + 2'd1;

  // A group that turns over in this cycle issues from the staged cluster.
  always_comb begin
    if (stage_take) begin
      next_live   = 1'b1;
      next_nbonds = stage_nbonds;
      next_entry  = stage_bonds[63:0];
    end else begin
      next_live   = group_valid[next_group] && !(turn_now && finish[next_group]);
      next_nbonds = nbonds[next_group];
      next_entry  = bond_entry(bonds[next_group], next_bond);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_group <= '0;
      read_bond  <= '0;
      read_pa    <= '0;
      read_pb    <= '0;
    end else begin
      read_valid <= next_live && (next_bond < next_nbonds);
      read_group <= next_group;
      read_bond  <= next_bond;
      read_pa    <= next_entry[61:60];
      read_pb    <= next_entry[63:62];
    end
  end

  // Bond operands, registered beside the working-set read
  logic [63:0] read_entry;

  assign read_entry = bond_entry(bonds[read_group], read_bond);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_tag   <= '0;
      lane_d2    <= '0;
      lane_wa    <= '0;
      lane_wb    <= '0;
      lane_tol   <= '0;
    end else begin
      lane_valid <= read_valid;
      lane_tag   <= {read_group, read_bond, read_pa, read_pb};
      lane_d2    <= read_entry[35:0];
      lane_wa    <= read_entry[47:36];
      lane_wb    <= read_entry[59:48];
      lane_tol   <= cfg_tol;
    end
  end

endmodule
