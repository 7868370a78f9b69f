source $::env(SETTINGS)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $::env(RESULT_DIR)/reports
set final $::env(RESULT_DIR)/final
file mkdir $reports $final

# start condition
# detailed routing takes most of the run, so it starts only from a global route whose timing is nearly met
estimate_parasitics -global_routing
with_output_to_variable worst {report_worst_slack -max -digits 1}
if {![regexp {worst slack max (-?[0-9.]+)} $worst -> slack]} {
    error "detail route: no worst slack in '$worst'"
}
if {$slack < $route_slack_floor} {
    error "detail route: worst slack $slack ps at global route is below the floor of $route_slack_floor ps"
}

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
if {[info exists ::env(ROUTE_HOOK)]} {
    source $::env(ROUTE_HOOK)
}
write_db $::env(RESULT_DIR)/8_route.odb

# antennas
# the platform has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $reports/8_antennas.rpt

# fill
# plain fillers only, which carry no metal but the rails, so the routed wires keep their spacing
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# final database
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
