# Synthesis of one level, driven by the SYNTH_* variables that the Makefile exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries and wires
# The standard cells come first because the first Liberty file sets the time unit.
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_WIRE_RC)
set_thread_count $::env(SYNTH_THREADS)

# Cells
# DFFHQx4 and the falling-edge flops have no scan twin, and the flow adds the
# scan flops, clock buffers and lockup latches itself.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers keep their names and polarity so that the netlist pairs with the RTL
# in the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Without SYNTH_KEEP_HIERARCHY the level is flattened. The modules it names keep
# the ports of their text and are built in place, so that each can be proved
# against its own RTL.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_HIERARCHY)
}

# Sources
foreach file $::env(SYNTH_RTL) {
  read_rtl -top $top $file
}
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $name=$value
}

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock gates are instances of the kit's gate, and one whose enable is
# constant would otherwise be removed.
set_dont_touch [get_cells -quiet *u_icg]

synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/registers.tsv
write_reference $out/reference.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
