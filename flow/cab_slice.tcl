# Settings of the slice, by stage

# Floorplan
set tap_distance 25
set pdn_script flow/cab_slice_pdn.tcl

# Routing layers
# The slice routes signals on M2 to M5 (M1 inside the cells), and the top
# crosses it on M6 and M7.
set signal_layers M2-M5
set clock_layers M4-M5

# Placement
set place_density 0.70
set place_overflow 0.10

# Scan
# Nearly three quarters of the hold buffers sat on shift paths between flops
# of different clock leaves, so the chains are gathered by leaf after the tree.
set scan_chains 8
set scan_reorder 1

# Clock tree
# Sign-off holds clock-pin slew to 60 ps at the typical corner and port
# registers to 30 ps of the mean arrival, so the tree aims at 60 ps of slew
# at the slow corner and at 40 ps of skew.
set clock_wire_layer M5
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
