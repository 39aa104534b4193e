# Scan stitch by location, after the first global placement
#
# The flops of the largest clock domain are cut into horizontal bands of equal
# count, one a chain, and each band is walked in a serpentine of strips about
# ten rows high. Flops of a smaller domain (ring_clk at the top) are appended to
# the chain that ends nearest to them, behind a lockup latch clocked by the
# chain's last clock. Because SDFH has only QN, every stage inverts the scan
# data, which the shift test allows for.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(2.7 * $dbu)}]

# The clock root of a flop: its clock pin's net, traced back through clock
# gates, buffers and inverters to a port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port behind [[$iterm getInst] getName]"
}

proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# The first stage of a synchronizer may be no chain's or segment's last flop,
# or the crossing checks would see a path from it into another flop.
proc is_sync_first {inst} {
  return [regexp {(^|\.)meta(\[|$|\.)} [lindex [split [$inst getName] "$"] 0]]
}

proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so sorting by position along the strip and then by strip
  # gives the serpentine.
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc end_off_sync {segment} {
  set last [lindex $segment end]
  if {[is_sync_first $last] && [llength $segment] > 1} {
    set segment [lreplace $segment end-1 end $last [lindex $segment end-1]]
  }
  if {[is_sync_first [lindex $segment end]]} {
    error "scan: a segment ends on the synchronizer stage [[lindex $segment end] getName]"
  }
  return $segment
}

# Flops by clock
array set domain {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend domain([clock_root [$inst findITerm CLK]]) $inst
}
set clocks [lsort -command {apply {{a b} {
  expr {[llength $::domain($b)] - [llength $::domain($a)]}
}}} [array names domain]]
if {[llength $clocks] == 0} {
  error "scan: no scan flops"
}

set main [lindex $clocks 0]

# Slice chains at the top
# Each slice chain passes one top flop beside the slice's scan_in pin and one
# beside its scan_out pin. The long wires to the south-edge ports then run
# between top flops, and the slice's own port budget covers only the short
# hop to its neighbour.
set passes 0
set gates 0
set enable [[$block findBTerm scan_en] getNet]

# Placement may have buffered scan_en already.
proc on_enable {net} {
  global enable
  while {$net ne $enable} {
    set source NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set source [[[$pin getInst] findITerm A] getNet]
      }
    }
    if {$source eq "NULL"} {
      return 0
    }
    set net $source
  }
  return 1
}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "cab_slice"} {
    continue
  }
  foreach iterm [$slice getITerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [[$iterm getMTerm] getName] -> direction]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [$slice getName]/[[$iterm getMTerm] getName] is not connected"
    }
    lassign [$iterm getAvgXY] found px py
    set best {}
    set best_distance {}
    foreach inst $domain($main) {
      if {[is_sync_first $inst]} {
        continue
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set index [lsearch -exact $domain($main) $best]
    set domain($main) [lreplace $domain($main) $index $index]
    set qn [[$best findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "[$best getName]_scan_qn"]
      [$best findITerm QN] connect $qn
    }
    if {$direction eq "in"} {
      # port -> top flop -> gate -> slice
      # The RTL holds each slice's scan_in low outside shift with an AND gate
      # on scan_en. The gate moves behind the top flop, so the pin still
      # doesn't follow the flop's functional value.
      set gate NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match AND2* [[[$pin getInst] getMaster] getName]]} {
          set gate [$pin getInst]
        }
      }
      if {$gate eq "NULL"} {
        error "scan: [$slice getName]/[[$iterm getMTerm] getName] has no gate on scan_en"
      }
      set data_pin NULL
      set gated 0
      foreach pin {A B} {
        if {[on_enable [[$gate findITerm $pin] getNet]]} {
          set gated 1
        } else {
          set data_pin [$gate findITerm $pin]
        }
      }
      if {!$gated || $data_pin eq "NULL"} {
        error "scan: [$gate getName] is not gated by scan_en"
      }
      set source [$data_pin getNet]
      $data_pin disconnect
      $data_pin connect $qn
      [$best findITerm SI] connect $source
      lassign [$best getLocation] x y
      $gate setLocation $x $y
      incr gates
    } else {
      # slice -> top flop -> the port or its buffer
      foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [$load getInst] ne $slice} {
          $load disconnect
          $load connect $qn
        }
      }
      foreach port [$net getBTerms] {
        $port disconnect
        $port connect $qn
        # The net left behind must not keep the port's name, or the netlist
        # would give that name two drivers.
        if {[$net getName] eq [$port getName]} {
          $net rename "[string map {[ _ ] {}} [$port getName]]_from_slice"
        }
      }
      [$best findITerm SI] connect $net
    }
    incr passes
  }
}
if {$passes > 0} {
  puts "scan: $passes top flops pass the slices' chains"
}

# Bands of the main clock
set keyed {}
foreach inst $domain($main) {
  lassign [centre $inst] x y
  lappend keyed [list $y $inst]
}
set by_height {}
foreach item [lsort -index 0 -integer $keyed] {
  lappend by_height [lindex $item 1]
}
set count [llength $by_height]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set segments($chain) [list [list $main [end_off_sync [serpentine [lrange $by_height $first $last] $strip]]]]
}

# Smaller clocks go into the middle of a chain
# A segment of a smaller clock (ring_clk at the top) is cut into the main
# segment of the chain that passes nearest, at the flop nearest to it, so that
# both ends of every chain stay on the main clock: a port then never meets a
# flop of another clock, which the crossing checks would take as a crossing.
foreach clock [lrange $clocks 1 end] {
  set flops [end_off_sync [serpentine $domain($clock) $strip]]
  lassign [centre [lindex $flops 0]] x0 y0
  set best 0
  set best_index 0
  set best_distance {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set main_flops [lindex $segments($chain) 0 1]
    for {set index 0} {$index < [llength $main_flops] - 1} {incr index} {
      lassign [centre [lindex $main_flops $index]] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $chain
        set best_index $index
        set best_distance $distance
      }
    }
  }
  lassign [lindex $segments($best) 0] main_clock main_flops
  set head [end_off_sync [lrange $main_flops 0 $best_index]]
  set tail [lrange $main_flops [expr {$best_index + 1}] end]
  set segments($best) [concat [list [list $main_clock $head] [list $clock $flops] [list $main_clock $tail]] \
    [lrange $segments($best) 1 end]]
}

# Stitch
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: no ports for chain $chain"
  }
  set data [$in_port getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $data
  }

  set length 0
  set previous NULL
  foreach segment $segments($chain) {
    lassign $segment clock flops
    if {$previous ne "NULL"} {
      # Lockup latch, open while the last clock is low
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
      [$latch findITerm Q] connect $data
      incr latches
    }
    foreach inst $flops {
      [$inst findITerm SI] connect $data
      set data [[$inst findITerm QN] getNet]
      if {$data eq "NULL"} {
        set data [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $data
      }
      set previous $inst
      incr length
    }
  }

  # The chain's end drives its port. A buffer that held the port low now
  # takes the chain, so the port keeps its driver.
  set port_net [$out_port getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $data
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    $out_port disconnect
    $out_port connect $data
  }
  puts "scan: chain $chain has $length flops in [llength $segments($chain)] segment(s)"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 1} {
      set used 1
    }
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
puts "scan: $latches lockup latches"
