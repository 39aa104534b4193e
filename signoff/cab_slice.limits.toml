# cab_slice: one partition of the cluster atom buffer, placed four times
kind = "block"
kit = "asap7"

# Planned size is about 70,000 cells; the bar is twice that.
cells = 140000

[limits]
# The static drop is shared between the levels: 1.0 % here, 2.0 % at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

# Outline: revision A starts at 61 % of the core less the SRAMs. About
# 16,700 um2 of placed cells and 7,725 um2 of SRAMs give a core of about
# 35,100 um2 and, with the margin, a die of at most 36,000 um2. Revision B, in
# the same outline with about 8 % more logic, comes to about 66 %.
[[goal]]
figure = "die_area_um2"
max = 36000
