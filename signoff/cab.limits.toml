# cab: the cluster atom buffer, four slices under the top level
kind = "block"
kit = "asap7"

# The top's own logic is planned at about 30,000 cells; the bar is twice that.
cells = 60000

[limits]
# The static drop is shared between the levels: 2.0 % here, 1.0 % in each slice.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Crossings between ring_clk and clk are bounded by one core period.
max_delay_ns = 0.952

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Integrator links, west edge
[[timing.port]]
name = ["int_in_*", "int_out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Node router rehoming links, east edge
[[timing.port]]
name = ["rtr_in_*", "rtr_out_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Force-return pass-through, north to south
[[timing.port]]
name = ["force_in_*", "force_out_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Core reset, south edge. It comes from a register of the chip's reset tree
# beside the pin, so that it can hold the link ports closed within the cycle
# in which it is first low: the router outputs keep 952 - 30 - 475 - 190 =
# 257 ps for the gate and the wire from the south edge to the east edge.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port gets at least half of its clock's period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram_256x64 = 2.0

# Sustained workload: four-atom, three-bond clusters at six iterations.
# A lane retires one bond correction per cycle, so each lane of a slice
# retires one such cluster every 18 cycles. The slice has one lane, within the
# accepted range of 1 to 2: two lanes synthesize to 168,924 cells, above the
# 110,000 that sign-off of one level fits on this machine, and one lane is the
# count nearest the planned size. Four one-lane slices: 4 x 1000 / 18 = 222.2.
[[goal]]
figure = "bench_clusters_per_kcycle"
min = 222

# Outline: two slices and one spine arm in each direction, near-square.
# The slice outline of cab_slice.limits.toml with arms of up to about 73 um.
[[goal]]
figure = "die_area_um2"
max = 205000
