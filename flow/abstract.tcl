# Abstract of a placed level: its LEF, or the timing view of one corner
#
# Each view is written in a session of its own with one corner's libraries,
# because with several corners loaded every view takes the slow corner's
# clock-to-output.

source flow/read_design.tcl
set view $::env(FLOW_VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  write_timing_model -library_name ${design}_$view $build/${design}_$view.lib
}
