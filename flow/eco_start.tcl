# Start of an ECO layout: revision A's floorplan database without its logic

set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Revision A's logic
# In the floorplan only the macros and the tap cells are placed, and every
# other cell is revision A's logic, which the new netlist replaces. Nets that
# reach no port go with it. Port nets stay, because a port is destroyed with
# its net.
set removed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Placed cells other than macros
# A floorplan DEF moves only cells that the netlist already has, so the tap
# cells are listed here for the next session to create.
set lines [list "# Written by flow/eco_start.tcl from $::env(FLOW_DB); do not edit" "set start_cells \{"]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  lassign [$inst getLocation] x y
  lappend lines "  \{[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]\}"
}
lappend lines "\}"
set handle [open $build/0_start_cells.tcl w]
puts $handle [join $lines "\n"]
close $handle
puts "eco_start: $removed cells of revision A taken out, $macros macros and [expr {[llength $lines] - 3}] other cells kept"

write_def $build/0_start.def
