// Reads a started cluster into the staging buffer of one lane.
// Each lane has two staging entries: the front one is shown to the engine and
// the back one is filled here, then moved to the front as soon as the front
// is free. So a lane that takes a cluster finds the next one staged a cycle
// later, even when both lanes turn over together. Gather reads the current,
// reference and bond banks in parallel, one read per bank and cycle.
module cab_gather #(
  parameter int LANES = 2,
  parameter int CTX_W = 177
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // ready queue
  input  logic                   ready_valid,
  input  logic [7:0]             ready_desc,
  input  logic [40:0]            ready_descriptor,
  input  logic                   ready_has_ref,
  output logic                   ready_take,

  // current banks, highest priority
  output logic [1:0]             cur_read,
  output logic [15:0]            cur_read_addr,
  input  logic [255:0]           cur_read_data,

  // reference banks, after scatter
  output logic [1:0]             ref_read_req,
  output logic [15:0]            ref_read_addr,
  input  logic [1:0]             ref_read_grant,
  input  logic [255:0]           ref_read_data,

  // bond banks, highest priority
  output logic [1:0]             bond_read,
  output logic [15:0]            bond_read_addr,
  input  logic [127:0]           bond_read_data,

  // loaded bits cleared as the current positions are read
  output logic [1:0]             unload,
  output logic [17:0]            unload_entry,

  // engines
  output logic [LANES-1:0]       stage_valid,
  input  logic [LANES-1:0]       stage_take,
  output logic [LANES*384-1:0]   stage_cur,
  output logic [LANES*384-1:0]   stage_ref,
  output logic [LANES*192-1:0]   stage_bonds,
  output logic [LANES*2-1:0]     stage_nbonds,
  output logic [LANES*CTX_W-1:0] stage_ctx
);

  // Cluster being read
  logic        active;
  logic [$clog2(LANES+1)-1:0] lane;
  logic [7:0]  desc;
  logic [40:0] word;
  logic        with_ref;
  logic [3:0]  cur_pend;
  logic [3:0]  ref_pend;
  logic [2:0]  bond_pend;
  logic [8:0]  atom_entry [4];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      atom_entry[a] = word[9*a +: 9];
    end
  end

  // Bank picks
  // Each bank serves the lowest pending atom that lives in it.
  logic [1:0] cur_pick  [2];
  logic [1:0] ref_pick  [2];
  logic [1:0] bond_pick [2];
  logic [1:0] cur_hit;
  logic [1:0] ref_hit;
  logic [1:0] bond_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      cur_hit[k]   = 1'b0;
      ref_hit[k]   = 1'b0;
      bond_hit[k]  = 1'b0;
      cur_pick[k]  = '0;
      ref_pick[k]  = '0;
      bond_pick[k] = '0;
      for (int a = 3; a >= 0; a--) begin
        if (cur_pend[a] && (atom_entry[a][0] == 1'(k))) begin
          cur_hit[k]  = 1'b1;
          cur_pick[k] = 2'(a);
        end
        if (ref_pend[a] && (atom_entry[a][0] == 1'(k))) begin
          ref_hit[k]  = 1'b1;
          ref_pick[k] = 2'(a);
        end
      end
      for (int b = 2; b >= 0; b--) begin
        if (bond_pend[b] && (atom_entry[b][0] == 1'(k))) begin
          bond_hit[k]  = 1'b1;
          bond_pick[k] = 2'(b);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      cur_read[k]              = cur_hit[k];
      cur_read_addr[8*k +: 8]  = atom_entry[cur_pick[k]][8:1];
      ref_read_req[k]          = ref_hit[k];
      ref_read_addr[8*k +: 8]  = atom_entry[ref_pick[k]][8:1];
      bond_read[k]             = bond_hit[k];
      bond_read_addr[8*k +: 8] = atom_entry[bond_pick[k]][8:1];
      unload[k]                = cur_hit[k];
      unload_entry[9*k +: 9]   = atom_entry[cur_pick[k]];
    end
  end

  logic [3:0] cur_served;
  logic [3:0] ref_served;
  logic [2:0] bond_served;

  always_comb begin
    cur_served  = '0;
    ref_served  = '0;
    bond_served = '0;
    for (int k = 0; k < 2; k++) begin
      if (cur_hit[k]) begin
        cur_served[cur_pick[k]] = 1'b1;
      end
      if (ref_hit[k] && ref_read_grant[k]) begin
        ref_served[ref_pick[k]] = 1'b1;
      end
      if (bond_hit[k]) begin
        bond_served[bond_pick[k]] = 1'b1;
      end
    end
  end

  // Returning reads, one cycle after each read
  logic [1:0] cur_back;
  logic [1:0] ref_back;
  logic [1:0] bond_back;
  logic [1:0] cur_back_atom  [2];
  logic [1:0] ref_back_atom  [2];
  logic [1:0] bond_back_atom [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_back  <= '0;
      ref_back  <= '0;
      bond_back <= '0;
      for (int k = 0; k < 2; k++) begin
        cur_back_atom[k]  <= '0;
        ref_back_atom[k]  <= '0;
        bond_back_atom[k] <= '0;
      end
    end else begin
      cur_back  <= cur_hit;
      ref_back  <= ref_hit & ref_read_grant;
      bond_back <= bond_hit;
      for (int k = 0; k < 2; k++) begin
        cur_back_atom[k]  <= cur_pick[k];
        ref_back_atom[k]  <= ref_pick[k];
        bond_back_atom[k] <= bond_pick[k];
      end
    end
  end

  // Lane choice
  // A lane whose front entry is empty is served first.
  logic [LANES-1:0] back_full;
  logic [LANES-1:0] front_full;
  logic             lane_found;
  logic [$clog2(LANES+1)-1:0] lane_choice;

  always_comb begin
    lane_found  = 1'b0;
    lane_choice = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!back_full[l]) begin
        lane_found  = 1'b1;
        lane_choice = l[$clog2(LANES+1)-1:0];
      end
    end
    for (int l = LANES - 1; l >= 0; l--) begin
      if (!back_full[l] && !front_full[l]) begin
        lane_choice = l[$clog2(LANES+1)-1:0];
      end
    end
  end

  // Cluster control
  logic finish;

  assign ready_take = !active && ready_valid && lane_found;
  assign finish     = active && !(|cur_pend) && !(|ref_pend) && !(|bond_pend) && !(|cur_back) && !(|ref_back) && !(|bond_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      lane      <= '0;
      desc      <= '0;
      word      <= '0;
      with_ref  <= 1'b0;
      cur_pend  <= '0;
      ref_pend  <= '0;
      bond_pend <= '0;
    end else if (ready_take) begin
      active   <= 1'b1;
      lane     <= lane_choice;
      desc     <= ready_desc;
      word     <= ready_descriptor;
      with_ref <= ready_has_ref;
      for (int a = 0; a < 4; a++) begin
        cur_pend[a] <= (3'(a) < ready_descriptor[38:36]);
        ref_pend[a] <= ready_has_ref && (3'(a) < ready_descriptor[38:36]);
      end
      for (int b = 0; b < 3; b++) begin
        bond_pend[b] <= (2'(b) < ready_descriptor[40:39]);
      end
    end else begin
      cur_pend  <= cur_pend & ~cur_served;
      ref_pend  <= ref_pend & ~ref_served;
      bond_pend <= bond_pend & ~bond_served;
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // Staging entries
  logic [95:0]      back_cur    [LANES][4];
  logic [95:0]      back_ref    [LANES][4];
  logic [31:0]      back_ident  [LANES][4];
  logic [63:0]      back_bond   [LANES][3];
  logic [1:0]       back_nbonds [LANES];
  logic [48:0]      back_desc   [LANES];
  logic [383:0]     front_cur   [LANES];
  logic [383:0]     front_ref   [LANES];
  logic [191:0]     front_bonds [LANES];
  logic [1:0]       front_nbonds[LANES];
  logic [CTX_W-1:0] front_ctx   [LANES];
  logic [LANES-1:0] shift;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic mine;
    logic [383:0]     back_cur_flat;
    logic [383:0]     back_ref_flat;
    logic [191:0]     back_bond_flat;
    logic [127:0]     back_ident_flat;

    assign mine     = active && (lane == l[$clog2(LANES+1)-1:0]);
    assign shift[l] = back_full[l] && (!front_full[l] || stage_take[l]);

    always_comb begin
      for (int a = 0; a < 4; a++) begin
        back_cur_flat[96*a +: 96]   = back_cur[l][a];
        back_ref_flat[96*a +: 96]   = back_ref[l][a];
        back_ident_flat[32*a +: 32] = back_ident[l][a];
      end
      for (int b = 0; b < 3; b++) begin
        back_bond_flat[64*b +: 64] = back_bond[l][b];
      end
    end

    // Back entry, written by returning reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int a = 0; a < 4; a++) begin
          back_cur[l][a]   <= '0;
          back_ref[l][a]   <= '0;
          back_ident[l][a] <= '0;
        end
        for (int b = 0; b < 3; b++) begin
          back_bond[l][b] <= '0;
        end
        back_nbonds[l] <= '0;
        back_desc[l]   <= '0;
        back_full[l]   <= 1'b0;
      end else begin
        if (mine) begin
          for (int k = 0; k < 2; k++) begin
            if (cur_back[k]) begin
              back_cur[l][cur_back_atom[k]]   <= cur_read_data[128*k +: 96];
              back_ident[l][cur_back_atom[k]] <= cur_read_data[128*k+96 +: 32];
              if (!with_ref) begin
                back_ref[l][cur_back_atom[k]] <= cur_read_data[128*k +: 96];
              end
            end
            if (ref_back[k]) begin
              back_ref[l][ref_back_atom[k]] <= ref_read_data[128*k +: 96];
            end
            if (bond_back[k]) begin
              back_bond[l][bond_back_atom[k]] <= bond_read_data[64*k +: 64];
            end
          end
          back_nbonds[l] <= word[40:39];
          back_desc[l]   <= {desc, word};
        end
        if (mine && finish) begin
          back_full[l] <= 1'b1;
        end else if (shift[l]) begin
          back_full[l] <= 1'b0;
        end
      end
    end

    // Front entry, shown to the engine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        front_cur[l]    <= '0;
        front_ref[l]    <= '0;
        front_bonds[l]  <= '0;
        front_nbonds[l] <= '0;
        front_ctx[l]    <= '0;
        front_full[l]   <= 1'b0;
      end else if (shift[l]) begin
        front_cur[l]    <= back_cur_flat;
        front_ref[l]    <= back_ref_flat;
        front_bonds[l]  <= back_bond_flat;
        front_nbonds[l] <= back_nbonds[l];
        front_ctx[l]    <= CTX_W'({back_ident_flat, back_desc[l]});
        front_full[l]   <= 1'b1;
      end else if (stage_take[l]) begin
        front_full[l] <= 1'b0;
      end
    end

    assign stage_valid[l]                    = front_full[l];
    assign stage_cur[384*l +: 384]           = front_cur[l];
    assign stage_ref[384*l +: 384]           = front_ref[l];
    assign stage_bonds[192*l +: 192]         = front_bonds[l];
    assign stage_nbonds[2*l +: 2]            = front_nbonds[l];
    assign stage_ctx[CTX_W*l +: CTX_W]       = front_ctx[l];
  end

endmodule
