# cab_slice: the partition, signed off alone before the top
include = "signoff/cab_slice.limits.toml"
design = "designs/cab_slice.json"

# The timing audit behind the clocks, sdc, constrained and exceptions checks
# runs on one core for each mode and took about an hour at each level on a
# 15-core machine (revision B's slice ran past the one-hour time-out), so
# every tool gets twice its time-out.
patience = 2

[files]
synth = "build/cab_slice/synth/synth.v"
def = "build/cab_slice/final.def"
gds = "build/cab_slice/final.gds"

# The views that the top reads are committed (make views-commit); each must
# equal the one that this layout gives.
[[rebuilt]]
committed = "views/cab_slice/*.lef"
built = "build/cab_slice/*.lef"

[[rebuilt]]
committed = "views/cab_slice/*.lib"
built = "build/cab_slice/*.lib"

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

# Port budgets
# The slice's own budgets, as its functional SDC derives them from the pin
# flops on both sides of the boundary; in shift every port has half the period.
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

# Inputs that revision A reads nowhere
[[allow]]
what = "unread_input"
names = ["cfg_inv_dt"]
reason = "the inverse time step is revision B's; revision A's port list carries it unread so that revision B keeps the slice's pins"

[[allow]]
what = "unread_input"
names = ["rho_in_last"]
reason = "rehoming packets are framed by count, three flits each, so the receiver does not read last (interface specification, rehoming links)"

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
