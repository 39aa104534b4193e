# Netlist of a placed level with its stitched chains, for the shift test

source flow/read_design.tcl
write_verilog $::env(SCAN_NETLIST)
