# cab, revision B: revision A's top around revision B's slice
include = ["signoff/cab.limits.toml", "signoff/cab_power.toml"]
design = "$revb/cab.json"

# The timing audit behind the clocks, sdc, constrained and exceptions checks
# runs on one core for each mode and took about an hour at each level on a
# 15-core machine (revision B's slice ran past the one-hour time-out), so
# every tool gets twice its time-out.
patience = 2

# Build folders of revision A, whose top netlist revision B keeps, and of
# revision B. The slice's views are revision B's own, as its layout writes them.
[vars]
reva = "build"
revb = "build/revb"
slice_views = "build/revb/cab_slice"

[files]
synth = "$reva/cab/synth/synth.v"
def = "$revb/cab/final.def"
gds = "$revb/cab/final.gds"

# The top's netlist is revision A's. The start is revision A's floorplan
# database as revision B's layout reads it (flow/eco_start.tcl): the slices,
# SRAMs, tap cells, pins and grid, without the unplaced logic.
[frozen]
start = "$revb/cab/0_start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "revision B keeps the block's outline, pins, pin order, slice places and SRAM places, so that the chip takes either revision in the same place; its layout starts from revision A's floorplan, whose slices, SRAMs and tap cells stay where they are"

[[mode]]
name = "func"
sdc = ["constraints/cab_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cab_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "cab_slice"
lef = "$slice_views/cab_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/cab_slice_ss.lib", typical = "$slice_views/cab_slice_tt.lib", fast = "$slice_views/cab_slice_ff.lib" }

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.acknowledge"]
reason = "the request and acknowledge levels of the four-phase ring handshake, each through a two-flop synchronizer on the far side"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_addr", "u_ring.held_data", "u_regs.read_value"]
reason = "held for the whole handshake phase; the far side takes them only once its synchronized request or acknowledge is high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into eight chains after placement, and each slice chain passes a top flop before the slice's scan_in pin and after its scan_out pin on its way to the top's ports; the RTL ties the scan outputs low and wires the slices' scan_in to the ports"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes from one clock to the other; open while the launching clock is low, and transparent to nothing in functional mode"

[[allow]]
what = "unread_input"
names = ["rtr_in_last"]
reason = "the transit buffers frame packets by the kind in their first flit, one flit for a request, answer, cancel or done and three for a move, so last is not read (interface specification, Router links)"
