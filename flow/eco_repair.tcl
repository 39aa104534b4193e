# ECO on the routed level: slew and hold on extracted wires

set ::clock_tree_built 1
source flow/read_design.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Extracted wires
# The routed repair works on quick parasitics, and sign-off's extraction read
# slews up to 20 % above them on the top's scan enable nets. The constraints
# are read again once the wires are extracted, so that the port budgets count
# from the same register as in sign-off.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Slew
# The functional constraints hold scan_en at 0, so no repair saw the slew of
# its tree, and the routed repair's buffers left some of its nets slow. With
# scan_en free, each net whose slew passes the route stage's aim gets the next
# size of its driving buffer or inverter, until none is over.
set sizes {BUF {x2 x3 x4 x5 x6f x8 x10 x12f} INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}}
set slew_limit [expr {[info exists route_max_slew] ? $route_max_slew : 300}]
unset_case_analysis [get_ports scan_en]
set_max_transition $slew_limit [current_design]
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
  set report $build/4_eco_slew_$round.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set drivers {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  close $file
  set drivers [lsort -unique $drivers]
  puts "eco: slew round $round, [llength $drivers] drivers of nets over [expr {$slew_limit / 1000.0}] ns"
  if {[llength $drivers] == 0} {
    break
  }
  foreach name $drivers {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_\w+)$} $master -> kind size suffix]} {
      puts "eco: $name ($master) drives a net over the aim and is not a buffer"
      continue
    }
    set index [lsearch -exact [dict get $sizes $kind] $size]
    if {$index < 0 || $index + 1 >= [llength [dict get $sizes $kind]]} {
      puts "eco: $name ($master) has no larger size"
      continue
    }
    replace_cell [get_cells $name] ${kind}[lindex [dict get $sizes $kind] [expr {$index + 1}]]$suffix
    incr upsized
  }
}
puts "eco: $upsized drivers upsized"
set_case_analysis 0 [get_ports scan_en]

# Hold
global_route -start_incremental
unset_dont_use [get_lib_cells HB*_ASAP7*]
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use [get_lib_cells HB*_ASAP7*]
detailed_placement

# Nets of every new, resized or moved cell
set nets {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
puts "eco: $changed cells new, resized or moved, [llength $nets] nets routed again"
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/4_eco_drc.rpt -verbose 1

# Check on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

write_db $build/4_eco.odb
