# Placement stage: global placement, scan stitch, repair, detailed placement

source flow/read_design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Units at the ends of the top's vertical arm
# The force-return stages stand at their own ends of the arm, and the ring
# node and register block at the south end beside the ring pins. Each end's
# units are held to the column of the transit buffer there, beyond the buffer,
# and in the north beyond the bond-type table. Left free, the placer spread the
# north stage along the whole arm, since each of its flops has one wire to a
# pin and one to the south stage, and drew the register block to the table,
# which left the strips beyond the table and the south buffer bare.
if {$design eq "cab"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set buffers {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      fakeram7_256x256 { lappend buffers [list [[$inst getBBox] yMin] [$inst getBBox]] }
      fakeram_256x64 { set table [$inst getBBox] }
    }
  }
  lassign [lmap item [lsort -integer -index 0 $buffers] {lindex $item 1}] south north
  set arm_ends [list \
    arm_north [list [$north xMin] [$table yMax] [$north xMax] [$die yMax]] {u_force_north} \
    arm_south [list [$south xMin] [$die yMin] [$south xMax] [$south yMin]] {u_force_south u_ring u_regs}]
  foreach {name box units} $arm_ends {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    foreach unit $units {
      set count 0
      foreach inst [$block getInsts] {
        if {[string match "${unit}.*" [$inst getName]]} {
          $region addInst $inst
          incr count
        }
      }
      if {$count == 0} {
        error "place: no cells of $unit"
      }
      puts "place: $count cells of $unit held to $name \{[lmap value $box {expr {$value / double([$block getDbUnitsPerMicron])}}]\}"
    }
  }
}

# Global placement
global_placement -timing_driven -density $place_density -overflow $place_overflow

# Scan chains
source flow/scan_stitch.tcl
global_connect

# Port buffers
# Every port that switches gets a buffer between it and the logic. The
# buffering leaves out ports under case analysis, so scan_en gets its own.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port
if {$design eq "cab"} {
  source flow/reset_gates.tcl
}

# Later repairs rebuilt a cone of logic through one port buffer at the top and
# left that port wired to a gate, so the port buffers are kept as placed.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept"

# Electrical repair
# This buffers the wide nets (scan enable, resets, the pin registers' loads)
# ahead of the legal placement.
estimate_parasitics -placement
repair_design

# Timing repair
# The lanes' wide products leave their stage registers with many loads, so
# the setup repair sizes and buffers those nets before the cells are legal.
repair_timing -setup -setup_margin 20

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/2_place_paths.rpt

# Congestion by a global route estimate
global_route -allow_congestion -congestion_report_file $build/2_place_congestion.rpt -verbose

# Results
write_db $build/2_place.odb
write_def $build/2_place.def
