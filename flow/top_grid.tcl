source $::env(SETTINGS)
read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, ladder and mesh
# the top's own rows get rails and M5 straps as in the partition. M6 and M7 straps over the whole core
# carry the current from every M5 strap, the partitions' included, up to an M8 and M9 mesh whose M9
# straps are the supply pins at the bumps. a stack straight from M5 to M8 left an M6 landing as tall
# as the M8 strap, which breaks the M6 width limit, and too few cuts to feed the macros
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $ladder_width -spacing $ladder_spacing -pitch $ladder_pitch -offset $ladder_offset
add_pdn_stripe -grid core -layer M7 -width $riser_width -spacing $riser_spacing -pitch $riser_pitch -offset $riser_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants wider spacing between V6 cuts and between V8 cuts than the default via arrays give
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their M5 straps are their supply pins, and the core's M6 straps cross them. the top's own M5 straps
# stop short of a partition, because where one ended on the row of M5 pins at its north edge the router
# could not reach the pin under it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_pg_pins \
    -halo $partition_halo
add_pdn_connect -grid partitions -layers {M5 M6}

# srams and register files
# their supply pins are M4 bars across the macro. the core's M5 pitch gave a register file one strap
# a rail, so each macro gets its own M5 straps up to the core's M6
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo $macro_grid_halo
add_pdn_stripe -grid srams -layer M5 -width $strap_width -spacing $strap_spacing -pitch $macro_strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen -failed_via_report $::env(RESULT_DIR)/grid_failed_vias.rpt

write_db $::env(RESULT_DIR)/3_grid.odb
write_def $::env(RESULT_DIR)/3_grid.def
