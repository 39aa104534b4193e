# Abstract of a routed level: its LEF, or the timing view of one corner
#
# Each view is written in a session of its own with one corner's libraries,
# because with several corners loaded every view takes the slow corner's
# clock-to-output.

set ::clock_tree_built 1
source flow/read_design.tcl
set view $::env(FLOW_VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_timing_model -library_name ${design}_$view $build/${design}_$view.lib
}
