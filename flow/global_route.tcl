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
if {[info exists trunk_layers] && [info exists ::env(TRUNK_HOOK)]} {
    source $::env(TRUNK_HOOK)
}
set reports $::env(RESULT_DIR)/reports
file mkdir $reports

# global route
# no overflow is accepted, so a crowded placement stops here
global_route -verbose -congestion_report_file $reports/7_global_route_congestion.rpt
estimate_parasitics -global_routing

# repair on global routes
# the new buffers and sizes reroute their nets, which moves other nets round the crowded channel mouths,
# so a second round repairs what the first round's routes left
foreach round {1 2} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -verbose -end_incremental
    estimate_parasitics -global_routing
}
check_placement

# reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > $reports/7_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > $reports/7_global_route_hold.rpt

write_db $::env(RESULT_DIR)/7_global_route.odb
