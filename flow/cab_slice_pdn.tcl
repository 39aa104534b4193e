# Power grid of the slice: M1 and M2 rails, M5 straps, which are its supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Cells
# A VDD and VSS strap pair every 5.4 um keeps the rail drop well inside the
# slice's share of the limit, and leaves 96 % of M5 to signals.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# Their supply pins are M4 bars across the macro, which the M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
