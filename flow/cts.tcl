# Clock tree stage: tree, SRAM clock pins on the register tree, repair

source flow/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at the thin layers' resistance, while the
# tree runs on the upper layers of the level.
set_wire_rc -clock -layer $clock_wire_layer

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size

# Scan order by clock leaf
if {[info exists scan_reorder] && $scan_reorder} {
  source flow/scan_reorder.tcl
}

# Port budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is there, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM clock pins
# The SRAMs hang on the register tree, as leaves of the same branches, so each
# must be clocked within the tree's skew limit of the registers' arrivals.
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set early [tcl::mathfunc::min {*}$register_arrivals]
set late [tcl::mathfunc::max {*}$register_arrivals]
puts [format "cts: registers clocked at %.1f to %.1f ps" $early $late]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  puts [format "cts: %s clocked at %.1f ps" [$inst getName] $arrival]
  if {$arrival < $early - $clock_max_skew || $arrival > $late + $clock_max_skew} {
    error "cts: [$inst getName] is clocked apart from the register tree"
  }
}

# Repair behind the tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the delay cells, which every other step leaves out.
unset_dont_use [get_lib_cells HB*_ASAP7*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*_ASAP7*]
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/3_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/3_cts_hold.rpt

# Results
write_db $build/3_cts.odb
