add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the M5 straps of the standard cell rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# mesh up to M9
# The bumps feed the M9 straps, one pair of rails every bump pitch. V6 cuts
# and V8 cuts get an explicit pitch, because the default arrays break the
# cut spacing rules of the kit.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$mesh_pitch / 2 - 0.288}] -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$mesh_pitch / 2 - 0.544}] -pitch $mesh_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch -offset 5.0
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 strap pins meet the M6 straps
define_pdn_grid -name partition -macro -cells ec_port -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid partition -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, met by the M5 straps above
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
