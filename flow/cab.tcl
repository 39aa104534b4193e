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

# The top's extracted wires read slew up to 2 % above the global routes that
# the route stage repairs on, which put four pins over the limit, so that
# repair aims 5 % under it.
set slew_margin 5

# Delay cells for hold repair on routed wires. On the top, the weakest one
# (HB1xp67) took the place of a slew buffer and drove 14 um at 0.326 ns in
# sign-off's extraction, over the 0.32 ns limit, so only the stronger ones
# serve there.
set routed_delay_cells {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
