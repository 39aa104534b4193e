# Scan order by clock leaf, once the tree is built
#
# The chains were stitched by location before the tree existed, so neighbours
# in a chain often hang on different leaf buffers, and the shift path between
# them needed a hold buffer wherever the capturing leaf is late. Within each
# run of flops that follow one another directly, the flops are gathered by
# their clock pin's net, in the order in which each net first appears along
# the run, and keep their order within it. The ends of every run stay where
# they are, so ports, gates and lockup latches keep their neighbours.

set block [ord::get_db_block]

proc scan_qn_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# Direct links: a flop whose QN net holds the next flop's SI
array set by_si {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan_reorder: [$inst getName] has no scan input"
  }
  lappend by_si([$net getId]) $inst
  lappend flops $inst
}
array set next {}
array set has_previous {}
foreach inst $flops {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || ![info exists by_si([$net getId])]} {
    continue
  }
  set followers $by_si([$net getId])
  if {[llength $followers] != 1} {
    error "scan_reorder: [$inst getName] drives [llength $followers] scan inputs"
  }
  set next($inst) [lindex $followers 0]
  set has_previous([lindex $followers 0]) 1
}

# Runs, each from a flop with no direct predecessor
set runs 0
set moved 0
set links_before 0
set links_after 0
foreach start $flops {
  if {[info exists has_previous($start)]} {
    continue
  }
  set run [list $start]
  set inst $start
  while {[info exists next($inst)]} {
    set inst $next($inst)
    lappend run $inst
    if {[llength $run] > [llength $flops]} {
      error "scan_reorder: a chain loops through [$inst getName]"
    }
  }
  if {[llength $run] < 4} {
    continue
  }
  incr runs

  # Gather by leaf net, the last flop held at the end
  set last [lindex $run end]
  set leaves {}
  array unset members
  foreach inst [lrange $run 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getId]
    if {![info exists members($leaf)]} {
      lappend leaves $leaf
    }
    lappend members($leaf) $inst
  }
  set order {}
  foreach leaf $leaves {
    set order [concat $order $members($leaf)]
  }
  lappend order $last

  set previous_leaf {}
  foreach inst $run {
    set leaf [[[$inst findITerm CLK] getNet] getId]
    if {$leaf ne $previous_leaf} {
      incr links_before
    }
    set previous_leaf $leaf
  }
  set previous_leaf {}
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getId]
    if {$leaf ne $previous_leaf} {
      incr links_after
    }
    set previous_leaf $leaf
  }

  # Restitch after the first flop, whose scan input stays on its source
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] disconnect
  }
  set data [scan_qn_net $block [lindex $order 0]]
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect $data
    set data [scan_qn_net $block $inst]
  }
  incr moved [llength $run]
}
if {$runs == 0} {
  error "scan_reorder: no runs of scan flops"
}
puts "scan_reorder: $moved flops in $runs runs, leaf changes along the runs $links_before before and $links_after after"
