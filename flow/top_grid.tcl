source $::env(SETTINGS)
read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows, straps and mesh
# the top's own rows get rails and M5 straps as in the partition. an M8 and M9 mesh over the whole die
# feeds them and the partitions, and its M9 straps are the supply pins at the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
# the deck wants wider spacing between M8 and M9 cuts than the default via arrays give
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# their M5 straps are their supply pins, which the mesh reaches through stacks between M5 and M8. the
# top's own M5 straps stop short of a partition, because where one ended on the row of M5 pins at its
# north edge the router could not reach the pin under it
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -grid_over_pg_pins \
    -halo $partition_halo
add_pdn_connect -grid partitions -layers {M5 M8}

# srams and register files
define_pdn_grid -name srams -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -failed_via_report $::env(RESULT_DIR)/grid_failed_vias.rpt

write_db $::env(RESULT_DIR)/3_grid.odb
write_def $::env(RESULT_DIR)/3_grid.def
