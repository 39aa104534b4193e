# Libraries and design of one level, from the environment that flow/flow.mk sets

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
source flow/$design.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

if {[info exists ::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
