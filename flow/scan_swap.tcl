# Scan swap: every DFFHQN becomes the SDFH of the same drive
#
# The kit's SDFH has the same QN polarity as DFFHQN, so the functional logic
# is unchanged. The scan input stays open until the chains are stitched after
# global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive} for $master_name"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

# Flops left without a twin would break the chains.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    error "scan: [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to SDFH"
