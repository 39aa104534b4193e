# Hand-off view of a routed level: the parasitics of one corner, or the constraints of one mode

set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $::env(FLOW_OUT)

if {[file extension $out] eq ".spef"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out
} else {
  write_sdc -no_timestamp $out
}
