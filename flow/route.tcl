# Routing stage: global route, repair, detailed route, routed repair, fill

# The port budgets count from the tree's mean arrival (see the clock tree stage).
set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists route_max_slew]} {
  set_max_transition $route_max_slew [current_design]
}
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Global route
global_route -congestion_report_file $build/4_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells HB*_ASAP7*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*_ASAP7*]
detailed_placement
global_route

# Detailed route
detailed_route -output_drc $build/4_route_drc.rpt -verbose 1
write_db $build/4_droute.odb

# Repair on extracted wires
# Hold cells may again be delay cells here.
unset_dont_use [get_lib_cells HB*_ASAP7*]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin
set_dont_use [get_lib_cells HB*_ASAP7*]

# Results
write_db $build/4_route.odb
