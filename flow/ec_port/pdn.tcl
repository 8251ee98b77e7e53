add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the partition's supply pins, where the top's M6 mesh lands.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars across the macro, met by the M5 straps above
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
