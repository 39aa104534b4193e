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
