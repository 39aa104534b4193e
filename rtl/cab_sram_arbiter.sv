// Fixed-priority access to the seven slice memories.
// Every memory is single ported, so each cycle one requester is served and
// the others see their grant low and hold their request.
module cab_sram_arbiter (
  // current banks: gather read, then load write
  input  logic [1:0]   gather_cur_read,
  input  logic [15:0]  gather_cur_addr,
  input  logic [1:0]   load_write_req,
  input  logic [7:0]   load_write_addr,
  input  logic [127:0] load_write_data,
  output logic [1:0]   load_write_grant,
  output logic [1:0]   cur_enable,
  output logic [1:0]   cur_write,
  output logic [15:0]  cur_addr,
  output logic [255:0] cur_write_data,

  // reference banks: scatter write, then gather read, then arrival write
  input  logic [1:0]   scatter_ref_write,
  input  logic [7:0]   scatter_ref_addr,
  input  logic [127:0] scatter_ref_data,
  input  logic [1:0]   gather_ref_req,
  input  logic [15:0]  gather_ref_addr,
  output logic [1:0]   gather_ref_grant,
  input  logic [1:0]   arrival_ref_req,
  input  logic [7:0]   arrival_ref_addr,
  input  logic [127:0] arrival_ref_data,
  output logic [1:0]   arrival_ref_grant,
  output logic [1:0]   ref_enable,
  output logic [1:0]   ref_write,
  output logic [15:0]  ref_addr,
  output logic [255:0] ref_write_data,

  // bond banks: gather read, then rehoming, then topology write
  input  logic [1:0]   gather_bond_read,
  input  logic [15:0]  gather_bond_addr,
  input  logic [1:0]   rehome_bond_req,
  input  logic [1:0]   rehome_bond_write,
  input  logic [15:0]  rehome_bond_addr,
  input  logic [127:0] rehome_bond_data,
  output logic [1:0]   rehome_bond_grant,
  input  logic [1:0]   topo_bond_req,
  input  logic [7:0]   topo_bond_addr,
  input  logic [63:0]  topo_bond_data,
  output logic [1:0]   topo_bond_grant,
  output logic [1:0]   bond_enable,
  output logic [1:0]   bond_write,
  output logic [15:0]  bond_addr,
  output logic [127:0] bond_write_data,

  // descriptors: scheduler read, then arrival write, then topology write
  input  logic         sched_desc_read,
  input  logic [7:0]   sched_desc_addr,
  input  logic         arrival_desc_req,
  input  logic [7:0]   arrival_desc_addr,
  input  logic [63:0]  arrival_desc_data,
  output logic         arrival_desc_grant,
  input  logic         topo_desc_req,
  input  logic [7:0]   topo_desc_addr,
  input  logic [63:0]  topo_desc_data,
  output logic         topo_desc_grant,
  output logic         desc_enable,
  output logic         desc_write,
  output logic [7:0]   desc_addr,
  output logic [63:0]  desc_write_data
);

  // The priorities never decide the outcome of an access, because two
  // requesters never want one address at once. A load writes an entry only
  // while it is not marked loaded, and gather reads only loaded entries of a
  // started cluster. Scatter writes references of a cluster in flight, which
  // gather cannot start again until scatter clears the mark, and arrivals
  // write only entries and descriptors that are reserved and so belong to no
  // valid cluster. Topology writes are made on an idle slice.

  // Current banks
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      load_write_grant[k]       = load_write_req[k] && !gather_cur_read[k];
      cur_enable[k]             = gather_cur_read[k] || load_write_req[k];
      cur_write[k]              = !gather_cur_read[k];
      cur_addr[8*k +: 8]        = gather_cur_read[k] ? gather_cur_addr[8*k +: 8] : load_write_addr;
      cur_write_data[128*k +: 128] = load_write_data;
    end
  end

  // Reference banks
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      gather_ref_grant[k]  = gather_ref_req[k] && !scatter_ref_write[k];
      arrival_ref_grant[k] = arrival_ref_req[k] && !scatter_ref_write[k] && !gather_ref_req[k];
      ref_enable[k]        = scatter_ref_write[k] || gather_ref_req[k] || arrival_ref_req[k];
      ref_write[k]         = scatter_ref_write[k] || !gather_ref_req[k];
      if (scatter_ref_write[k]) begin
        ref_addr[8*k +: 8]           = scatter_ref_addr;
        ref_write_data[128*k +: 128] = scatter_ref_data;
      end else if (gather_ref_req[k]) begin
        ref_addr[8*k +: 8]           = gather_ref_addr[8*k +: 8];
        ref_write_data[128*k +: 128] = arrival_ref_data;
      end else begin
        ref_addr[8*k +: 8]           = arrival_ref_addr;
        ref_write_data[128*k +: 128] = arrival_ref_data;
      end
    end
  end

  // Bond banks
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rehome_bond_grant[k] = rehome_bond_req[k] && !gather_bond_read[k];
      topo_bond_grant[k]   = topo_bond_req[k] && !gather_bond_read[k] && !rehome_bond_req[k];
      bond_enable[k]       = gather_bond_read[k] || rehome_bond_req[k] || topo_bond_req[k];
      if (gather_bond_read[k]) begin
        bond_write[k]                = 1'b0;
        bond_addr[8*k +: 8]          = gather_bond_addr[8*k +: 8];
        bond_write_data[64*k +: 64]  = rehome_bond_data[64*k +: 64];
      end else if (rehome_bond_req[k]) begin
        bond_write[k]                = rehome_bond_write[k];
        bond_addr[8*k +: 8]          = rehome_bond_addr[8*k +: 8];
        bond_write_data[64*k +: 64]  = rehome_bond_data[64*k +: 64];
      end else begin
        bond_write[k]                = 1'b1;
        bond_addr[8*k +: 8]          = topo_bond_addr;
        bond_write_data[64*k +: 64]  = topo_bond_data;
      end
    end
  end

  // Descriptors
  always_comb begin
    arrival_desc_grant = arrival_desc_req && !sched_desc_read;
    topo_desc_grant    = topo_desc_req && !sched_desc_read && !arrival_desc_req;
    desc_enable        = sched_desc_read || arrival_desc_req || topo_desc_req;
    desc_write         = !sched_desc_read;
    if (sched_desc_read) begin
      desc_addr       = sched_desc_addr;
      desc_write_data = arrival_desc_data;
    end else if (arrival_desc_req) begin
      desc_addr       = arrival_desc_addr;
      desc_write_data = arrival_desc_data;
    end else begin
      desc_addr       = topo_desc_addr;
      desc_write_data = topo_desc_data;
    end
  end

endmodule
