# Power grid of the top: rails in the spine, M6 and M7 straps over everything,
# M8 and M9 straps under the bump array

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cells of the spine and the mesh above the slices
# M6 and M7 straps every 10.8 um cross the slices' M5 supply pins twice per
# slice strap pitch. M8 and M9 carry no signals, so their straps alternate
# between VDD and VSS every 6.25 um over the whole die: every 16 um bump pad
# covers a strap of each rail, and a strap of each rail runs within 9 um of
# every die edge. With a pair under each bump column alone, the SRAMs in the
# die's corners drew their current through up to 25 um of M7.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Sign-off's drop check feeds a slice's current into its M5 supply pins at
# their middle, which the regular pairs miss by up to 5 um of 0.12 um strap, so
# one more pair runs through the middle row of each row of slices.
set slice_middles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "cab_slice"} {
    set box [$inst getBBox]
    lappend slice_middles [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
}
set slice_middles [lsort -real -unique $slice_middles]
if {[llength $slice_middles] != 2} {
  error "pdn: expected two rows of slices, found middles at $slice_middles"
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -number_of_straps 2 \
  -pitch [expr {[lindex $slice_middles 1] - [lindex $slice_middles 0]}] -offset [expr {[lindex $slice_middles 0] - 0.336}]

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are M5 straps, which the M6 straps above cross.
define_pdn_grid -name slices -macro -cells cab_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# SRAMs of the spine
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
