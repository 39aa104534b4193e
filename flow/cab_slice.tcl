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

# Scan
set scan_chains 8
