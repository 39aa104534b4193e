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

# Scan
set scan_chains 8
