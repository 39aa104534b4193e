# Libraries and design of one level, from the environment that flow/flow.mk sets

set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
source flow/$design.tcl

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
# With fast libraries given, the session has a slow and a fast corner, so
# that repairs mend hold where it is tightest.
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners ss ff
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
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

# Cells barred from repair
# Synthesis already leaves out the weak xp and x1p sizes. Timing repair used
# them as rebuffers (HB1xp67 driving 50 fF through 300 ps), so it is barred from
# them too, and from the delay cells, which only hold repair may use later.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7*}]
