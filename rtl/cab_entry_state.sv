// State bits of the slice's 512 entries and 256 descriptors.
// Every unit posts set and clear requests here, and the bits are updated in
// one place. Requests that mark or free a whole cluster share one decoder, so
// one of them is served a cycle, in the order reservation, departure, arrival
// and topology write, and the others wait for their grant. A released
// reservation comes in on the arrival's request and frees what the
// reservation took. A slice clear wins over everything else. It leaves
// in_flight alone, so that clusters still in the lanes finish and release
// their descriptors as usual.
module cab_entry_state (
  input  logic         clk,
  input  logic         rst_n,

  // ingress
  input  logic         load_mark,
  input  logic [8:0]   load_entry,
  input  logic         occupy_set,
  input  logic         occupy_clear,
  input  logic         topo_desc_write,
  input  logic [7:0]   topo_desc,
  input  logic [35:0]  topo_entries,
  input  logic [2:0]   topo_natoms,
  output logic         topo_grant,
  input  logic         slice_clear,

  // gather, one port per current bank
  input  logic [1:0]   unload,
  input  logic [17:0]  unload_entry,

  // scheduler
  input  logic         start,
  input  logic [7:0]   start_desc,

  // scatter, home result finished
  input  logic         retire,
  input  logic [7:0]   retire_desc,

  // departure finished
  input  logic         free,
  input  logic [7:0]   free_desc,
  input  logic [35:0]  free_entries,
  input  logic [2:0]   free_natoms,
  output logic         free_grant,

  // reservation granted
  input  logic         take,
  input  logic [7:0]   take_desc,
  input  logic [35:0]  take_entries,
  input  logic [2:0]   take_natoms,

  // packet written, or reservation released
  input  logic         arrive,
  input  logic         arrive_release,
  input  logic [7:0]   arrive_desc,
  input  logic [35:0]  arrive_entries,
  input  logic [2:0]   arrive_natoms,
  output logic         arrive_grant,

  output logic [511:0] in_cluster,
  output logic [511:0] occupied,
  output logic [511:0] loaded,
  output logic [255:0] desc_valid,
  output logic [255:0] has_ref,
  output logic [255:0] in_flight,
  output logic [255:0] reserved
);

  function automatic logic [511:0] cluster_mask(input logic [35:0] entries, input logic [2:0] natoms);
    logic [511:0] mask;
    mask = '0;
    for (int a = 0; a < 4; a++) begin
      if (a < natoms) begin
        mask[entries[9*a +: 9]] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [511:0] entry_bit(input logic enable, input logic [8:0] entry);
    logic [511:0] mask;
    mask = '0;
    mask[entry] = enable;
    return mask;
  endfunction

  function automatic logic [255:0] desc_bit(input logic enable, input logic [7:0] index);
    logic [255:0] mask;
    mask = '0;
    mask[index] = enable;
    return mask;
  endfunction

  // Cluster port
  logic         mark;
  logic         freeing;
  logic         arriving;
  logic         releasing;
  logic         topology;
  logic [7:0]   cluster_desc;
  logic [35:0]  cluster_entries;
  logic [2:0]   cluster_natoms;

  assign free_grant   = !take;
  assign arrive_grant = !take && !free;
  assign topo_grant   = !take && !free && !arrive;
  assign freeing      = free && free_grant;
  assign arriving     = arrive && arrive_grant && !arrive_release;
  assign releasing    = arrive && arrive_grant && arrive_release;
  assign topology     = topo_desc_write && topo_grant;
  assign mark         = take || arriving || topology;

  always_comb begin
    if (take) begin
      cluster_desc    = take_desc;
      cluster_entries = take_entries;
      cluster_natoms  = take_natoms;
    end else if (free) begin
      cluster_desc    = free_desc;
      cluster_entries = free_entries;
      cluster_natoms  = free_natoms;
    end else if (arrive) begin
      cluster_desc    = arrive_desc;
      cluster_entries = arrive_entries;
      cluster_natoms  = arrive_natoms;
    end else begin
      cluster_desc    = topo_desc;
      cluster_entries = topo_entries;
      cluster_natoms  = topo_natoms;
    end
  end

  // Entry masks
  logic [511:0] cluster_entry_mask;
  logic [511:0] mark_mask;
  logic [511:0] free_mask;
  logic [511:0] load_mask;
  logic [511:0] unload_mask;

  always_comb begin
    cluster_entry_mask = cluster_mask(cluster_entries, cluster_natoms);
    mark_mask          = mark ? cluster_entry_mask : '0;
    free_mask          = (freeing || releasing) ? cluster_entry_mask : '0;
    load_mask          = entry_bit(1'b1, load_entry);
    unload_mask        = entry_bit(unload[0], unload_entry[8:0]) | entry_bit(unload[1], unload_entry[17:9]);
  end

  // Descriptor masks
  logic [255:0] cluster_desc_mask;
  logic [255:0] start_mask;
  logic [255:0] retire_mask;

  always_comb begin
    cluster_desc_mask = desc_bit(1'b1, cluster_desc);
    start_mask        = desc_bit(start, start_desc);
    retire_mask       = desc_bit(retire, retire_desc);
  end

  // Entry bits
  always_ff @(posedge clk) begin
    if (!rst_n || slice_clear) begin
      in_cluster <= '0;
      occupied   <= '0;
      loaded     <= '0;
    end else begin
      in_cluster <= (in_cluster | mark_mask) & ~free_mask;
      loaded     <= (loaded | (load_mark ? load_mask : '0)) & ~(unload_mask | free_mask);
      if (occupy_set) begin
        occupied <= (occupied | load_mask) & ~free_mask;
      end else if (occupy_clear) begin
        occupied <= occupied & ~(load_mask | free_mask);
      end else begin
        occupied <= occupied & ~free_mask;
      end
    end
  end

  // Descriptor bits
  logic [255:0] valid_set;
  logic [255:0] valid_clear;
  logic [255:0] ref_set;
  logic [255:0] ref_clear;
  logic [255:0] reserve_set;
  logic [255:0] reserve_clear;

  always_comb begin
    valid_set     = (arriving || topology) ? cluster_desc_mask : '0;
    valid_clear   = freeing ? cluster_desc_mask : '0;
    ref_set       = (arriving ? cluster_desc_mask : '0) | retire_mask;
    ref_clear     = topology ? cluster_desc_mask : '0;
    reserve_set   = take ? cluster_desc_mask : '0;
    reserve_clear = (arriving || releasing) ? cluster_desc_mask : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= '0;
      has_ref    <= '0;
      in_flight  <= '0;
      reserved   <= '0;
    end else if (slice_clear) begin
      desc_valid <= '0;
      has_ref    <= '0;
      reserved   <= '0;
      in_flight  <= (in_flight | start_mask) & ~(retire_mask | valid_clear);
    end else begin
      desc_valid <= (desc_valid | valid_set) & ~valid_clear;
      has_ref    <= (has_ref & ~ref_clear) | ref_set;
      in_flight  <= (in_flight | start_mask) & ~(retire_mask | valid_clear);
      reserved   <= (reserved | reserve_set) & ~reserve_clear;
    end
  end

endmodule
