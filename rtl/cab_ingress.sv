// Receive buffer of the dispatcher port and the loads behind it.
// Four transfers are buffered and served in order. A position beat is taken
// one record a cycle: a cluster atom is written to its current bank, a plain
// atom leaves at once as a home result, and an empty one frees its entry.
// Table writes go to the descriptor and bond memories at the lowest priority.
module cab_ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dsp_valid,
  input  logic [1:0]   dsp_kind,
  input  logic [8:0]   dsp_index,
  input  logic [511:0] dsp_data,
  output logic         dsp_credit,

  input  logic [1:0]   slice_id,
  input  logic [511:0] in_cluster,
  input  logic [511:0] loaded,

  // current banks
  output logic [1:0]   cur_write_req,
  output logic [7:0]   cur_write_addr,
  output logic [127:0] cur_write_data,
  input  logic [1:0]   cur_write_grant,

  // descriptor and bond memories
  output logic         desc_write_req,
  output logic [7:0]   desc_write_addr,
  output logic [63:0]  table_write_data,
  input  logic         desc_write_grant,
  output logic [1:0]   bond_write_req,
  output logic [7:0]   bond_write_addr,
  input  logic [1:0]   bond_write_grant,

  // entry state
  output logic         load_mark,
  output logic [8:0]   load_entry,
  output logic         occupy_set,
  output logic         occupy_clear,
  output logic         topo_desc_write,
  output logic [7:0]   topo_desc,
  output logic [35:0]  topo_entries,
  output logic [2:0]   topo_natoms,
  input  logic         topo_grant,
  output logic         slice_clear,

  // pass-on results
  output logic         pass_valid,
  output logic [223:0] pass_data,
  output logic [10:0]  pass_tag,
  input  logic         pass_accept
);

  localparam logic [1:0] KIND_BEAT  = 2'd0;
  localparam logic [1:0] KIND_DESC  = 2'd1;
  localparam logic [1:0] KIND_BOND  = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;

  // Receive buffer
  logic [1:0]   buf_kind  [4];
  logic [8:0]   buf_index [4];
  logic [511:0] buf_data  [4];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic         pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        buf_kind[i]  <= '0;
        buf_index[i] <= '0;
        buf_data[i]  <= '0;
      end
      tail <= '0;
    end else if (dsp_valid) begin
      buf_kind[tail]  <= dsp_kind;
      buf_index[tail] <= dsp_index;
      buf_data[tail]  <= dsp_data;
      tail            <= tail + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      count <= '0;
    end else begin
      head  <= head + {1'b0, pop};
      count <= count + {2'b0, dsp_valid} - {2'b0, pop};
    end
  end

  // Credit return
  // The buffer depth is owed after reset and paid one credit a cycle.
  logic [2:0] owed;

  assign dsp_credit = (owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 3'd4;
    end else begin
      owed <= owed - {2'b0, dsp_credit} + {2'b0, pop};
    end
  end

  // Head transfer
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [8:0]   head_index;
  logic [511:0] head_data;
  logic [1:0]   record;
  logic [8:0]   entry;
  logic [127:0] atom;
  logic         atom_in_cluster;
  logic         atom_loaded;
  logic         atom_empty;
  logic         taken_empty;
  logic         beat;
  logic         record_done;

  assign head_valid      = (count != 3'd0);
  assign head_kind       = buf_kind[head];
  assign head_index      = buf_index[head];
  assign head_data       = buf_data[head];
  assign beat            = head_valid && (head_kind == KIND_BEAT);
  assign entry           = head_index + {7'd0, record};
  assign atom            = head_data[128*record +: 128];
  assign atom_in_cluster = in_cluster[entry];
  assign atom_loaded     = loaded[entry];
  assign atom_empty      = (atom[127:120] == 8'hFF);

  // Cluster atom
  // An entry that a reservation has taken is marked in a cluster before its
  // packet arrives, and the integrator still sends it an empty record in that
  // step. That record is dropped, so that the cluster waits for its own atoms.
  assign cur_write_req[0] = beat && atom_in_cluster && !atom_empty && !atom_loaded && !entry[0];
  assign cur_write_req[1] = beat && atom_in_cluster && !atom_empty && !atom_loaded && entry[0];
  assign cur_write_addr   = entry[8:1];
  assign cur_write_data   = atom;
  assign load_mark        = |(cur_write_req & cur_write_grant);
  assign load_entry       = entry;

  // Plain and empty atoms
  assign pass_valid   = beat && !atom_in_cluster && !atom_empty;
  assign pass_data    = {96'd0, atom};
  assign pass_tag     = {slice_id, entry};
  assign occupy_set   = pass_valid && pass_accept;
  assign occupy_clear = beat && !atom_in_cluster && atom_empty;
  assign taken_empty  = beat && atom_in_cluster && atom_empty;

  assign record_done = load_mark || occupy_set || occupy_clear || taken_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record <= '0;
    end else if (record_done) begin
      record <= record + 2'd1;
    end
  end

  // Table writes
  assign table_write_data = head_data[63:0];
  assign desc_write_req   = head_valid && (head_kind == KIND_DESC);
  assign desc_write_addr  = head_index[7:0];
  assign bond_write_req[0] = head_valid && (head_kind == KIND_BOND) && !head_index[0];
  assign bond_write_req[1] = head_valid && (head_kind == KIND_BOND) && head_index[0];
  assign bond_write_addr  = head_index[8:1];

  assign topo_desc_write = desc_write_req && desc_write_grant;
  assign topo_desc       = head_index[7:0];
  assign topo_entries    = head_data[35:0];
  assign topo_natoms     = head_data[38:36];
  assign slice_clear     = head_valid && (head_kind == KIND_CLEAR);

  assign pop = (record_done && (record == 2'd3))
            || (topo_desc_write && topo_grant)
            || (|(bond_write_req & bond_write_grant))
            || slice_clear;

endmodule
