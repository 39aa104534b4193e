# ECO floorplan stage: a new netlist in revision A's outline, pins, macros, taps and grid

source flow/read_design.tcl
set block [ord::get_db_block]
set start $build/0_start.def

# Supply nets and pins
# The floorplan DEF brings the grid's wiring and the supply pins' shapes only
# onto nets and ports that exist.
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
}

# Outline, rows, tracks, pins, macros, blockages and grid
read_def -floorplan_initialize $start

# Tap cells
source $build/0_start_cells.tcl
set db [ord::get_db]
foreach cell $start_cells {
  lassign $cell name master_name x y orient status
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_floorplan: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Everything of the start is in place
# Each macro and each signal pin must have been placed by the start, since
# no later stage places them.
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isFixed]} {
      error "eco_floorplan: macro [$inst getName] has no place in $start"
    }
    incr macros
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "eco_floorplan: pin [$bterm getName] has no place in $start"
  }
  incr pins
}
foreach name {VDD VSS} {
  if {[llength [[$block findNet $name] getSWires]] == 0} {
    error "eco_floorplan: $start gives $name no grid"
  }
}
puts "eco_floorplan: $macros macros, $pins pins and [llength $start_cells] tap cells from the start"

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Scan flops
source flow/scan_swap.tcl
global_connect

# Results
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
