# Reset gates of the link ports
# rst_n closes int_in_ready, int_out_valid, rtr_in_credit, rtr_out_valid and
# rtr_out_up within the cycle, so each of the five has a path from the rst_n
# pin to its own pin of about 180 ps (router) and 280 ps (integrator). The
# timing-driven placement and the repairs built those paths out of the reset's
# wide net, through the spine's south end and back. We give them a tree of
# their own instead: the rst_n pin stands over the south-east slice, its wire
# runs straight over the slice to a buffer at the south edge of the
# horizontal arm, which drives the router gates 90 um east, the integrator
# gates 360 um west through two repeaters, and a buffer beside it for the
# reset's other loads. The tree keeps double-width wires, and the later
# repairs leave it as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_gate_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "reset gates: no cell $name"
  }
  return $master
}

proc reset_gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "reset gates: [$inst getName] has no output"
}

proc reset_gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cell that drives a net, or "" where a port drives it
proc reset_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net behind any buffers that drive a net
proc reset_gate_source {net} {
  while {1} {
    set driver [reset_gate_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc reset_gate_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [reset_gate_master $master] $name]
  place_inst -name $name -location [list $x $y] -status PLACED
  return $inst
}

# A net takes a name of its own, apart from every cell's: sign-off's
# extraction left the nets that shared a cell's name without parasitics.
proc reset_gate_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc reset_gate_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The rst_n pin and the south edge of the horizontal arm above it
set pin_bterm [$block findBTerm rst_n]
set pin_net [$pin_bterm getNet]
set pin_box [$pin_bterm getBBox]
set reset_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set arm_south ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "cab_slice" && [$box xMin] <= [$pin_box xMin] && [$box xMax] >= [$pin_box xMax]} {
    set arm_south [expr {[$box yMax] / double($dbu)}]
  }
}
if {$arm_south eq ""} {
  error "reset gates: no slice under the rst_n pin"
}
set row_y [expr {$arm_south + 4 * 0.27}]

# The gate of each port: the cell behind its output buffer, with one input
# that carries rst_n through buffers, or through buffers and an inverter
set west_pins {}
set east_pins {}
set east_inverted {}
set gates {}
foreach port {int_in_ready int_out_valid rtr_in_credit rtr_out_valid rtr_out_up} {
  set out_buffer [reset_gate_driver [[$block findBTerm $port] getNet]]
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "reset gates: $port has no output buffer"
  }
  set gate [reset_gate_driver [reset_gate_source [[$out_buffer findITerm A] getNet]]]
  set found ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [reset_gate_source [$iterm getNet]]
    if {$net eq $pin_net} {
      set found [list direct $iterm]
      break
    }
    set driver [reset_gate_driver $net]
    if {$driver ne "" && [string match INV* [[$driver getMaster] getName]] &&
        [reset_gate_source [[$driver findITerm A] getNet]] eq $pin_net} {
      set found [list inverted $iterm]
    }
  }
  if {$found eq ""} {
    error "reset gates: the gate [$gate getName] of $port has no input from rst_n"
  }
  lassign $found kind iterm
  if {[string match int_* $port]} {
    if {$kind ne "direct"} {
      error "reset gates: the gate [$gate getName] of $port takes rst_n inverted"
    }
    lappend west_pins $iterm
  } elseif {$kind eq "direct"} {
    lappend east_pins $iterm
  } else {
    lappend east_inverted $iterm
  }
  lappend gates [list $gate $out_buffer]
  puts "reset gates: $port behind [$gate getName] ([[$gate getMaster] getName], rst_n $kind)"
}

# Gates beside their output buffers, in the fast cells of the same size, and
# without the buffers that the placement put between the two
set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set bypassed 0
foreach pair $gates {
  lassign $pair gate out_buffer
  set gate_net [[reset_gate_output $gate] getNet]
  set between [[$out_buffer findITerm A] getNet]
  while {$between ne $gate_net} {
    set driver [reset_gate_driver $between]
    if {[llength [reset_gate_loads $between]] != 1 || [llength [$between getBTerms]] != 0} {
      error "reset gates: [$between getName] between [$gate getName] and [$out_buffer getName] has other loads"
    }
    set next [[$driver findITerm A] getNet]
    reset_gate_move [$out_buffer findITerm A] $next
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $between
    set between $next
    incr bypassed
  }
  set name [[$gate getMaster] getName]
  if {[string match *_ASAP7_75t_L $name]} {
    $gate swapMaster [reset_gate_master [string map {_ASAP7_75t_L _ASAP7_75t_SL} $name]]
  }
  set box [$out_buffer getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set x [expr {$x > $die_middle ? $x - 1.08 : $x + 1.08}]
  place_inst -name [$gate getName] -location [list $x $y] -status PLACED
}

# The tree's buffer takes the pin, and the buffer beside it the old loads
set old_loads [reset_gate_loads $pin_net]
set tree_buffer [reset_gate_cell BUFx16f_ASAP7_75t_SL reset_gate_port $reset_x $row_y]
set core_buffer [reset_gate_cell BUFx12f_ASAP7_75t_SL reset_gate_core [expr {$reset_x + 2.16}] $row_y]
set tree_net [reset_gate_net reset_gate_tree_n]
set core_net [reset_gate_net reset_gate_core_n]
foreach iterm $old_loads {
  reset_gate_move $iterm $core_net
}
[$tree_buffer findITerm A] connect $pin_net
[$tree_buffer findITerm Y] connect $tree_net
[$core_buffer findITerm A] connect $tree_net
[$core_buffer findITerm Y] connect $core_net

# Router gates, through an inverter of their own where they take rst_n inverted
foreach iterm $east_pins {
  reset_gate_move $iterm $tree_net
}
set tree_nets [list rst_n reset_gate_tree_n]
set tree_cells [list reset_gate_port]
if {[llength $east_inverted] > 0} {
  set box [[[lindex $east_inverted 0] getInst] getBBox]
  set inverter [reset_gate_cell INVx4_ASAP7_75t_SL reset_gate_east_inv \
    [expr {[$box xMin] / double($dbu) - 1.08}] [expr {[$box yMin] / double($dbu)}]]
  set inverted_net [reset_gate_net reset_gate_east_n]
  [$inverter findITerm A] connect $tree_net
  [$inverter findITerm Y] connect $inverted_net
  foreach iterm $east_inverted {
    reset_gate_move $iterm $inverted_net
  }
  lappend tree_nets reset_gate_east_n
  lappend tree_cells reset_gate_east_inv
}

# Integrator gates through two repeaters, a third and two thirds of the way west
set driver_net $tree_net
foreach step {1 2} {
  set repeater [reset_gate_cell BUFx12f_ASAP7_75t_SL reset_gate_west_$step [expr {$reset_x * (3 - $step) / 3.0}] $row_y]
  set net [reset_gate_net reset_gate_west_${step}_n]
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm Y] connect $net
  set driver_net $net
  lappend tree_nets reset_gate_west_${step}_n
  lappend tree_cells reset_gate_west_$step
}
foreach iterm $west_pins {
  reset_gate_move $iterm $driver_net
}

# Buffers of the old tree that now drive nothing
set old_buffers {}
set nets [list $core_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [reset_gate_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $old_buffers $inst] < 0} {
      lappend old_buffers $inst
      lappend nets [[reset_gate_output $inst] getNet]
    }
  }
}
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst $old_buffers {
    if {[lsearch -exact $tree_cells [$inst getName]] >= 0} {
      continue
    }
    set net [[reset_gate_output $inst] getNet]
    if {[llength [reset_gate_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      set old_buffers [lsearch -all -inline -not -exact $old_buffers $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
      break
    }
  }
}
global_connect

# Kept as built, on double-width wires
create_ndr -name reset_gates -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net $tree_nets {
  assign_ndr -ndr reset_gates -net $net
}
foreach pair $gates {
  lappend tree_cells [[lindex $pair 0] getName]
  lappend tree_nets [[[reset_gate_output [lindex $pair 0]] getNet] getName]
}
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]
puts "reset gates: tree from [format %.2f $reset_x] [format %.2f $row_y], [llength $old_loads] old loads behind reset_gate_core, $removed idle buffers removed, $bypassed buffers taken out after the gates"
