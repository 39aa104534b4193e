# Figures of one level at one corner and mode, for check_targets.py

# Inputs
# Every input comes from the environment that tests/targets/targets.mk sets.
# TARGETS_SPEF is a SPEF file, or "placement" for the placement estimate.
foreach name {TARGETS_DB TARGETS_LEFS TARGETS_LIBS TARGETS_SDC TARGETS_SPEF TARGETS_CLOCKS TARGETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "targets: $name is not set"
  }
}
set files [concat $::env(TARGETS_DB) $::env(TARGETS_LEFS) $::env(TARGETS_LIBS) $::env(TARGETS_SDC)]
if {$::env(TARGETS_SPEF) ne "placement"} {
  lappend files $::env(TARGETS_SPEF)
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
if {[file extension $::env(TARGETS_DB)] eq ".def"} {
  read_def $::env(TARGETS_DB)
} else {
  read_db $::env(TARGETS_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port budgets follow the built tree, as in sign-off.
if {$::env(TARGETS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(TARGETS_SDC) {
  read_sdc $sdc
}
if {$::env(TARGETS_SPEF) eq "placement"} {
  source $::env(TARGETS_RC)
  estimate_parasitics -placement
} else {
  read_spef $::env(TARGETS_SPEF)
}
if {$::env(TARGETS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(TARGETS_OUT) w]
proc figure {name value} {
  puts $::out "figure $name $value"
  puts "targets: $name $value"
}

# Cells
# Fill and decap cells (class CORE SPACER) are not cells of the design. Taps
# count towards the area but not towards the Vt share, which is over cells
# with a timing view.
set cells 0
set slvt 0
set cell_area 0.0
set macros {}
set logic_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  # Buffers, inverters and delay cells may stand in a channel, other cells are logic.
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    set box [$inst getBBox]
    lappend logic_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
figure cells $cells
figure slvt_cells $slvt
figure slvt_pct [format %.2f [expr {100.0 * $slvt / max($cells, 1)}]]
figure cell_area_um2 [format %.1f $cell_area]

# Utilization
# Cell area over the core less the macros.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}
set macro_boxes {}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set macro_boxes [$inst getName] $macro_box
  set macro_area [expr {$macro_area + [overlap $macro_box $core_box] / $dbu / $dbu}]
}
set core_area [expr {[overlap $core_box $core_box] / $dbu / $dbu}]
figure core_area_um2 [format %.1f $core_area]
figure macro_area_um2 [format %.1f $macro_area]
figure utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Gaps between macros, and between a macro and the core edge
# A gap is the strip between two facing edges with no third macro in it. Its
# width and the share of its area under logic cells let the checker tell a
# plain channel from placement floor.
set gaps {}
proc add_gap {first second box width} {
  foreach {name other} $::macro_boxes {
    if {$name ne $first && $name ne $second && [overlap $box $other] > 0} {
      return
    }
  }
  if {$width > 0 && [overlap $box $box] > 0} {
    lappend ::gaps [list $first $second $box $width]
  }
}
foreach {first a} $macro_boxes {
  lassign $a ax1 ay1 ax2 ay2
  foreach {second b} $macro_boxes {
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && min($ay2, $by2) > max($ay1, $by1)} {
      add_gap $first $second [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]] [expr {$bx1 - $ax2}]
    }
    if {$by1 >= $ay2 && min($ax2, $bx2) > max($ax1, $bx1)} {
      add_gap $first $second [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1] [expr {$by1 - $ay2}]
    }
  }
  lassign $core_box cx1 cy1 cx2 cy2
  add_gap $first core [list $cx1 $ay1 $ax1 $ay2] [expr {$ax1 - $cx1}]
  add_gap $first core [list $ax2 $ay1 $cx2 $ay2] [expr {$cx2 - $ax2}]
  add_gap $first core [list $ax1 $cy1 $ax2 $ay1] [expr {$ay1 - $cy1}]
  add_gap $first core [list $ax1 $ay2 $ax2 $cy2] [expr {$cy2 - $ay2}]
}
foreach gap $gaps {
  lassign $gap first second box width
  set covered 0.0
  foreach cell $logic_boxes {
    set covered [expr {$covered + [overlap $cell $box]}]
  }
  set share [expr {$covered / [overlap $box $box]}]
  puts $out [format "gap %s %s %.3f %.3f" $first $second [expr {double($width) / $dbu}] $share]
}

source tests/targets/clocks.tcl
close $out
