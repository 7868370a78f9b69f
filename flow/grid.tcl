source $::env(SETTINGS)
read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and straps
# the M5 straps also run over the srams and are the partition's supply pins, so the top can feed it anywhere
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# srams
# their supply pins are M4 bars across the whole macro, which the M5 straps above pick up
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -failed_via_report $::env(RESULT_DIR)/grid_failed_vias.rpt

write_db $::env(RESULT_DIR)/3_grid.odb
write_def $::env(RESULT_DIR)/3_grid.def
