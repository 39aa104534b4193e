# Settings of the top, by stage

# Floorplan
set tap_distance 25
set pdn_script flow/cab_pdn.tcl

# Routing layers
# Signals stop at M7, and M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
# The spine holds little logic for its area, so the density is kept low to
# spread the pin and bus registers along the arms.
set place_density 0.50
# At the default overflow of 0.1 the pin registers of the west edge were left
# in a heap that legalization spread up to 150 um from their pins.
set place_overflow 0.05

# Scan
set scan_chains 8

# Clock tree
# The tree balances the top's registers against the slices' insertion delay,
# which their timing views give. Slew and skew aims are the slice's.
set clock_wire_layer M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 60
set clock_cluster_size 24

# Repair margins
set setup_margin 20
set hold_margin 15
set routed_setup_margin 10
set routed_hold_margin 10

# Slew limit of the route stage's repairs, in ps
# Sign-off's extraction reads slew up to 5 % above the router's own, which left
# delay cells from routed hold repair at 0.327 and 0.335 ns against the
# cells' 0.32 ns. The top's routing repairs therefore aim at 0.30 ns.
set route_max_slew 300
