# Final stage: fillers, wiring checks, and the routed level's DEF, netlist and reports

set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fillers
# Only plain fillers go in after routing, since decap cells can break the
# spacing to wires. SLVT cells need fillers of their own implant beside them.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Checks
set opens [check_wiring]
set markers [finish_route]
puts "final: $opens wiring faults, $markers router markers"
if {$opens > 0 || $markers > 0} {
  error "final: the routed level has $opens wiring faults and $markers router markers"
}

# Supplies and constraints
check_power_grid -net VDD -error_file $build/5_final_grid_vdd.rpt
check_power_grid -net VSS -error_file $build/5_final_grid_vss.rpt
check_setup -verbose > $build/5_final_setup.rpt

# Results
# Written ahead of the extraction, which drops the router's patches.
write_def $build/final.def
write_verilog $build/final.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/5_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/5_final_hold.rpt

