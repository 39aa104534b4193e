# Floorplan stage: outline, macros, taps, power grid, pins and scan flops

source flow/read_design.tcl
source $build/geometry.tcl
set block [ord::get_db_block]

# Outline and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
# Each slot names the instance (or a word of its path) and its master, and
# exactly one instance must match both.
foreach slot $macro_slots {
  lassign $slot name master orient x y
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[._/\])${name}(\[._/\\\[\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro slot $name ($master) matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] $master $orient at $x $y"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] has no slot"
  }
}

# Channels
foreach box $soft_blockages {
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Taps
# The rows stop one halo short of every macro, which keeps cells off their edges.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $pdn_script
pdngen

# Pins
foreach slot $pin_slots {
  lassign $slot name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Scan flops
source flow/scan_swap.tcl
global_connect

# Results
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
report_design_area
