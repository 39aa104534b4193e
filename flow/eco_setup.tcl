# ECO on the routed slice: setup on extracted wires

set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} > $build/4_eco_before_paths.rpt

# Routed repair
# A second call of the routed repair, on the database that the first one
# left, gets further than the first call's later rounds. Those rounds aim at
# every endpoint with less in hand than the repair asks for (over a thousand
# here), gain too little on them and are undone. The new call starts from the
# endpoints under the margin and buffers the long nets into and out of the
# SRAMs, whose pins share the channels beside each SRAM pair. Delay cells stay
# barred, since the route stage's repair, which frees them, used one as a slew
# buffer on a late path.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin

# Check on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $build/4_eco.odb
