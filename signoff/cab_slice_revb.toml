# cab_slice, revision B: the velocity correction laid out in revision A's floorplan
include = "signoff/cab_slice.limits.toml"
design = "$revb/cab_slice.json"

# The timing audit behind the clocks, sdc, constrained and exceptions checks
# runs on one core for each mode and took about an hour at each level on a
# 15-core machine (revision B's slice ran past the one-hour time-out), so
# every tool gets twice its time-out.
patience = 2

# Revision B's build folder, which make revb-design, revb-final and revb-views fill
[vars]
revb = "build/revb"

[files]
synth = "$revb/cab_slice/synth/synth.v"
def = "$revb/cab_slice/final.def"
gds = "$revb/cab_slice/final.gds"

# The start is revision A's floorplan database as revision B's layout reads it
# (flow/eco_start.tcl): the SRAMs, tap cells, pins and grid, without revision
# A's logic, which is unplaced there and which revision B replaces. The check
# would otherwise count every cell of revision A's netlist as removed.
[frozen]
start = "$revb/cab_slice/0_start.def"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "revision B keeps revision A's outline, pins, pin order and SRAM places, so that the top and the chip take either revision in the same place; its layout starts from revision A's floorplan, whose SRAMs and tap cells stay where they are"

[[mode]]
name = "func"
sdc = ["constraints/cab_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cab_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops and stitched into eight chains after placement; the RTL ties the scan outputs low"

# Port budgets, as for revision A
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["rho_in_last"]
reason = "rehoming packets are framed by count, three flits each, so the receiver does not read last (interface specification, rehoming links)"

# Utilization: cells over the core less the SRAMs, taps and fill aside.
# Revision A is held to 61 % within 3 points, and revision B to 66 % within
# the same 3 points.
[[goal]]
figure = "free_core_utilisation_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
min = 63
max = 69

# The slice alone across core resets, from power-on and in mid-traffic
[[extra_bench]]
top = "cab_slice_reset_tb"
files = [
  "tb/models/fakeram_256x128.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/models/ICGx1_ASAP7_75t_L.sv",
  "tb/cab_slice_reset_tb.sv",
]
plusargs = ["+test=resets"]
