# Clock figures of the design in the session, for level.tcl and flat.tcl

# Clocks
# Before the tree is built the clocks are ideal, and there is nothing to measure.
if {$::env(TARGETS_CLOCKS) ne "propagated"} {
  return
}

# The insertion delay of a register is the mean of its early and late clock
# arrival, so that the derates cancel; the skew is the spread of those delays
# over the registers of one clock. Macros and clock gates are left out.
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set delays {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend delays [expr {($early + $late) / 2.0}]
  }
  if {[llength $delays] == 0} {
    continue
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  figure clock_${name}_registers [llength $delays]
  figure clock_${name}_latency_min_ps [format %.1f $low]
  figure clock_${name}_latency_max_ps [format %.1f $high]
  figure clock_${name}_skew_ps [format %.1f [expr {$high - $low}]]
}

# Slew on the clock network: every cell pin that carries a clock, through
# buffers, gates and muxes to the clock pins.
set worst 0.0
set worst_pin none
set clock_pins 0
foreach pin [get_pins -hierarchical *] {
  # A slice port that nothing joins has a hierarchical pin with no object behind it.
  if {[catch {sta::is_clock $pin} clock] || !$clock} {
    continue
  }
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
figure clock_network_pins $clock_pins
figure clock_slew_max_ps [format %.1f $worst]
puts $out "pin clock_slew_max $worst_pin"
