# Flat static IR drop of the top, with each slice's own grid and cells in place of its abstract

# The supply, the bumps and the power of every instance come from
# check_ir_flat.py prepare.
source $::env(IR_SETTINGS)
set out $::env(IR_OUT)
set slice_master cab_slice
set supply_nets {VDD VSS}

proc report {text} {
  puts "ir_flat: $text"
  puts $::summary $text
}
set summary [open $out/flatten.txt w]

proc read_watts {file} {
  set watts [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name value
    dict set watts $name $value
  }
  close $channel
  return $watts
}

proc plain {name} {
  string map {\\ {}} $name
}

proc via_boxes {via} {
  lmap box [$via getBoxes] {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

# A via is placed by its centre alone, so a mirrored slice needs vias that
# look the same under both mirrors.
proc symmetric {via} {
  set boxes [via_boxes $via]
  set mirror_x [lmap box $boxes {lassign $box layer x0 y0 x1 y1; list $layer [expr {-$x1}] $y0 [expr {-$x0}] $y1}]
  set mirror_y [lmap box $boxes {lassign $box layer x0 y0 x1 y1; list $layer $x0 [expr {-$y1}] $x1 [expr {-$y0}]}]
  expr {[lsort $mirror_x] eq [lsort $boxes] && [lsort $mirror_y] eq [lsort $boxes]}
}

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
set db [ord::get_db]
set tech [ord::get_db_tech]

# Slice grid and cells
read_def $::env(IR_SLICE_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $slice_master} {
  error "ir_flat: $::env(IR_SLICE_DEF) holds [$block getName], not $slice_master"
}
set die [$block getDieArea]
set master [$db findMaster $slice_master]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
  error "ir_flat: the slice's die does not match its abstract"
}

set slice_vias [dict create]
foreach via [$block getVias] {
  if {![symmetric $via]} {
    error "ir_flat: the slice's via [$via getName] is not symmetric"
  }
  set params {}
  if {[$via hasParams]} {
    set rule [$via getViaParams]
    set params [list [[$rule getBottomLayer] getName] [[$rule getCutLayer] getName] [[$rule getTopLayer] getName]]
    foreach field {XCutSize YCutSize XCutSpacing YCutSpacing XBottomEnclosure YBottomEnclosure XTopEnclosure
        YTopEnclosure NumCutRows NumCutCols XOrigin YOrigin XBottomOffset YBottomOffset XTopOffset YTopOffset} {
      lappend params $field [$rule get$field]
    }
  }
  dict set slice_vias [$via getName] [list $params [via_boxes $via]]
}

set slice_shapes [dict create]
foreach net_name $supply_nets {
  set shapes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      set type [$box getWireShapeType]
      if {![$box isVia]} {
        lappend shapes [list rect [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type]
      } elseif {[$box getBlockVia] ne "NULL"} {
        lappend shapes [list via [[$box getBlockVia] getName] {*}[$box getViaXY] $type]
      } elseif {[symmetric [$box getTechVia]]} {
        lappend shapes [list techvia [[$box getTechVia] getName] {*}[$box getViaXY] $type]
      } else {
        error "ir_flat: the slice's via [[$box getTechVia] getName] is not symmetric"
      }
    }
  }
  dict set slice_shapes $net_name $shapes
}

# Cells that draw nothing (fillers, taps) are left out, because they would
# only add nodes to the solver.
set slice_watts [read_watts $::env(IR_SLICE_WATTS)]
if {[dict size $slice_watts] != [llength [$block getInsts]]} {
  error "ir_flat: the slice's power report has [dict size $slice_watts] instances, its layout [llength [$block getInsts]]"
}
set slice_cells {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $slice_watts $name]} {
    error "ir_flat: the slice's power report has no $name"
  }
  set value [dict get $slice_watts $name]
  if {$value > 0} {
    set box [$inst getBBox]
    lappend slice_cells [list $name [[$inst getMaster] getName] [$inst getOrient] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] $value]
  }
}
report "slice: [llength $slice_cells] of [dict size $slice_watts] cells draw power, [dict size $slice_vias] vias,\
  [llength [dict get $slice_shapes VDD]] VDD and [llength [dict get $slice_shapes VSS]] VSS shapes"

# Top
odb::dbChip_destroy [$db getChip]
read_def $::env(IR_TOP_DEF)
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# Slice vias, under names of their own
set top_vias [dict create]
dict for {name definition} $slice_vias {
  lassign $definition params boxes
  set via [odb::dbVia_create $block "${name}_slice"]
  if {$via eq "NULL"} {
    error "ir_flat: the top already has a via ${name}_slice"
  }
  if {$params ne ""} {
    set rule [odb::dbViaParams]
    $rule setBottomLayer [$tech findLayer [lindex $params 0]]
    $rule setCutLayer [$tech findLayer [lindex $params 1]]
    $rule setTopLayer [$tech findLayer [lindex $params 2]]
    foreach {field value} [lrange $params 3 end] {
      $rule set$field $value
    }
    $via setViaParams $rule
  } else {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
  }
  if {[lsort [via_boxes $via]] ne [lsort $boxes]} {
    error "ir_flat: the copy of the slice's via $name differs from it"
  }
  dict set top_vias $name $via
}

# Top cells
set top_watts [read_watts $::env(IR_TOP_WATTS)]
if {[dict size $top_watts] != [llength [$block getInsts]]} {
  error "ir_flat: the top's power report has [dict size $top_watts] instances, its layout [llength [$block getInsts]]"
}
set slices {}
set count 0
set total_watts 0.0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $top_watts $name]} {
    error "ir_flat: the top's power report has no $name"
  }
  set value [dict get $top_watts $name]
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices $inst
  } elseif {$value > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power $value
    set total_watts [expr {$total_watts + $value}]
    incr count
  } else {
    odb::dbInst_destroy $inst
  }
}
if {[llength $slices] == 0} {
  error "ir_flat: the top holds no $slice_master"
}
report "top: $count of [expr {[dict size $top_watts] - [llength $slices]}] cells draw power, [format %.2f [expr {$total_watts * 1e3}]] mW"

# Flatten each slice instance
set flips {R0 {1 1} MY {-1 1} MX {1 -1} R180 {-1 -1}}
set orients {{1 1} R0 {-1 1} MY {1 -1} MX {-1 -1} R180}
set slice_table [open $out/slices.tsv w]
set dbu [$block getDbUnitsPerMicron]
foreach slice $slices {
  set prefix [plain [$slice getName]]
  set orient [$slice getOrient]
  if {![dict exists $flips $orient]} {
    error "ir_flat: $prefix is placed $orient, and only mirrors are handled"
  }
  lassign [dict get $flips $orient] sign_x sign_y
  lassign [[$slice getTransform] getOffset] offset_x offset_y
  set area [$slice getBBox]
  puts $slice_table [join [list $prefix {*}[lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {
    expr {double($value) / $dbu}}]] \t]

  foreach net_name $supply_nets {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach shape [dict get $slice_shapes $net_name] {
      if {[lindex $shape 0] eq "rect"} {
        lassign $shape kind layer x0 y0 x1 y1 type
        set x0 [expr {$offset_x + $sign_x * $x0}]
        set x1 [expr {$offset_x + $sign_x * $x1}]
        set y0 [expr {$offset_y + $sign_y * $y0}]
        set y1 [expr {$offset_y + $sign_y * $y1}]
        odb::dbSBox_create $wire [$tech findLayer $layer] \
          [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $type
      } else {
        lassign $shape kind name x y type
        set via [expr {$kind eq "via" ? [dict get $top_vias $name] : [$tech findVia $name]}]
        odb::dbSBox_create $wire $via [expr {$offset_x + $sign_x * $x}] [expr {$offset_y + $sign_y * $y}] $type
      }
    }
  }

  set watts 0.0
  foreach cell $slice_cells {
    lassign $cell name master_name cell_orient x0 y0 x1 y1 value
    if {![dict exists $flips $cell_orient]} {
      error "ir_flat: $name is placed $cell_orient, and only mirrors are handled"
    }
    lassign [dict get $flips $cell_orient] cell_x cell_y
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "$prefix/$name"]
    $inst setOrient [dict get $orients [list [expr {$sign_x * $cell_x}] [expr {$sign_y * $cell_y}]]]
    $inst setLocation [expr {min($offset_x + $sign_x * $x0, $offset_x + $sign_x * $x1)}] \
      [expr {min($offset_y + $sign_y * $y0, $offset_y + $sign_y * $y1)}]
    $inst setPlacementStatus FIRM
    foreach {pin net} [list VDD $vdd VSS $vss] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ir_flat: $name draws power but has no $pin pin"
      }
      $iterm connect $net
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $value
    set watts [expr {$watts + $value}]
  }
  report "$prefix: $orient at [expr {[$area xMin] / $dbu}] [expr {[$area yMin] / $dbu}] um, [format %.2f [expr {$watts * 1e3}]] mW"
  set total_watts [expr {$total_watts + $watts}]
  odb::dbInst_destroy $slice
}
close $slice_table
report "total: [format %.2f [expr {$total_watts * 1e3}]] mW"

# Resistances and supply
# The kit's technology LEF states no resistance. These are the figures that
# sign-off's IR check sets in its place (V0 keeps the database's 0).
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401 Pad 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# Bumps and analysis
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  set m9 [$tech findLayer M9]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # The solver feeds a net over all of its pins, so the pins become plain
  # wires and the bumps the only pin.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_flat_source]
  }
  set pin [odb::dbBPin_create $port]

  # Each bump is a square of the strap's width, kept on the strap.
  foreach point [dict get $bumps $net_name] {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set under $strap
        break
      }
    }
    if {$under eq ""} {
      error "ir_flat: the $net_name bump at $point um lies on no M9 strap"
    }
    lassign $under x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set x [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set y [expr {min(max($y - $width / 2, $y0), $y1 - $width)}]
    odb::dbBox_create $pin $m9 $x $y [expr {$x + $width}] [expr {$y + $width}]
  }
  $pin setPlacementStatus FIRM
  report "$net_name: [llength [dict get $bumps $net_name]] bumps on [llength $straps] M9 straps"

  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv -enable_em -em_outfile $out/$net_name.current.csv
  psm::clear_solvers
}
close $summary
puts "ir_flat: done"
