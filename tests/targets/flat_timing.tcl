# Flat timing of the top with its four slices, at one corner and mode
#
# The slices are linked as their own netlist, not as their timing view, so
# paths across the slice boundary and the slices' clock trees are timed as
# laid out.

foreach name {TARGETS_LEFS TARGETS_LIBS TARGETS_TOP_NETLIST TARGETS_SLICE_NETLIST TARGETS_TOP_SPEF
    TARGETS_SLICE_SPEF TARGETS_SDC TARGETS_CLOCKS TARGETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "targets: $name is not set"
  }
}
foreach file [concat $::env(TARGETS_LEFS) $::env(TARGETS_LIBS) $::env(TARGETS_TOP_NETLIST) \
    $::env(TARGETS_SLICE_NETLIST) $::env(TARGETS_TOP_SPEF) $::env(TARGETS_SLICE_SPEF) $::env(TARGETS_SDC)] {
  if {![file exists $file]} {
    error "targets: $file does not exist"
  }
}

# Design
foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TARGETS_SLICE_NETLIST)
read_verilog $::env(TARGETS_TOP_NETLIST)
link_design -hier cab

# Constraints
if {$::env(TARGETS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(TARGETS_SDC) {
  read_sdc $sdc
}
# The top's constraints derate only the SRAMs that the top holds. The slices'
# position SRAMs get the derate of the slice's own constraints here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Parasitics
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
read_spef $::env(TARGETS_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(TARGETS_SLICE_SPEF)
}
if {$::env(TARGETS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Figures
set out [open $::env(TARGETS_OUT) w]
proc figure {name value} {
  puts $::out "figure $name $value"
  puts "targets: $name $value"
}
figure cells [llength [get_cells -hierarchical *]]
figure setup_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
figure hold_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
figure setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
figure hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
source tests/targets/clocks.tcl
close $out

# Worst paths
if {[info exists ::env(TARGETS_PATHS)]} {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(TARGETS_PATHS)
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(TARGETS_PATHS)
}
