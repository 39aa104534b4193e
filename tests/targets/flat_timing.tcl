# Flat timing of the top with its four slices, at one corner and mode
#
# The slices are linked as their own netlist, not as their timing view, so
# paths across the slice boundary and the slices' clock trees are timed as
# laid out.

# Inputs
# TARGETS_STEP is "budgets" for the session of the top alone, which writes the
# top's constraints to TARGETS_TOP_SDC, and "flat" for the flat session, which
# reads them.
if {![info exists ::env(TARGETS_STEP)] || $::env(TARGETS_STEP) ni {budgets flat}} {
  error "targets: TARGETS_STEP must be budgets or flat"
}
set step $::env(TARGETS_STEP)
set required(budgets) {TARGETS_LEFS TARGETS_LIBS TARGETS_TOP_NETLIST TARGETS_TOP_SPEF TARGETS_SDC TARGETS_CLOCKS
  TARGETS_TOP_SDC}
set required(flat) {TARGETS_LEFS TARGETS_LIBS TARGETS_TOP_NETLIST TARGETS_SLICE_NETLIST TARGETS_TOP_SPEF
  TARGETS_SLICE_SPEF TARGETS_TOP_SDC TARGETS_CLOCKS TARGETS_OUT}
foreach name $required($step) {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "targets: $name is not set"
  }
}
set files [concat $::env(TARGETS_LEFS) $::env(TARGETS_LIBS) $::env(TARGETS_TOP_NETLIST) $::env(TARGETS_TOP_SPEF)]
if {$step eq "budgets"} {
  lappend files {*}$::env(TARGETS_SDC)
} else {
  lappend files $::env(TARGETS_SLICE_NETLIST) $::env(TARGETS_SLICE_SPEF) $::env(TARGETS_TOP_SDC)
}
foreach file $files {
  if {![file exists $file]} {
    error "targets: $file does not exist"
  }
}

foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
foreach lib $::env(TARGETS_LIBS) {
  read_liberty $lib
}

# Port budgets of the top alone
# The top's port budgets count from the mean clock arrival at its own
# registers, taken as in its sign-off: each slice as its timing view, and the
# parasitics read before the constraints. Read flat, the mean would also take
# in the slices' registers, which sit earlier on the tree, so we take it here
# and write the constraints out as read.
if {$step eq "budgets"} {
  read_verilog $::env(TARGETS_TOP_NETLIST)
  link_design cab
  read_spef $::env(TARGETS_TOP_SPEF)
  if {$::env(TARGETS_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
  }
  foreach sdc $::env(TARGETS_SDC) {
    read_sdc $sdc
  }
  write_sdc -digits 6 $::env(TARGETS_TOP_SDC)
  exit
}

# Design
read_verilog $::env(TARGETS_SLICE_NETLIST)
read_verilog $::env(TARGETS_TOP_NETLIST)
link_design -hier cab

# Constraints
# Once the tree is built, every port delay must count from a register of the
# top, or the budgets are not the ones that the top's own run applies.
set port_delays 0
set references {}
set sdc [open $::env(TARGETS_TOP_SDC)]
foreach line [split [read $sdc] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr port_delays
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  } elseif {$::env(TARGETS_CLOCKS) eq "propagated"} {
    close $sdc
    error "targets: a port delay in $::env(TARGETS_TOP_SDC) has no reference pin: $line"
  }
}
close $sdc
if {$port_delays == 0} {
  error "targets: $::env(TARGETS_TOP_SDC) sets no port delay"
}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    if {[string match u_slice_* $pin]} {
      error "targets: the port budgets of $clock count from $pin, a register inside a slice"
    }
    puts "targets: port budgets of $clock count from $pin"
  }
}
read_sdc $::env(TARGETS_TOP_SDC)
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
