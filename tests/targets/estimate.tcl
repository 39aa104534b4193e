# Netlist and placement parasitics of a level that is not routed yet
#
# Routed levels take signoff's final netlist and extracted parasitics; this
# stands in for them on a placed database, so that flat timing can run early.

foreach name {TARGETS_DB TARGETS_LEFS TARGETS_LIBS TARGETS_RC TARGETS_NETLIST_OUT TARGETS_SPEF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "targets: $name is not set"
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

source $::env(TARGETS_RC)
estimate_parasitics -placement -spef_file $::env(TARGETS_SPEF_OUT)
write_verilog $::env(TARGETS_NETLIST_OUT)
