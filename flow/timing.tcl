source $::env(SETTINGS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
}
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set reports $::env(RESULT_DIR)/reports
file mkdir $reports

# placement estimates
set estimate placement
estimate_parasitics -placement
puts "estimate: $estimate"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > $reports/5_timing_setup_$estimate.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_timing_hold_$estimate.rpt
if {[info exists ::env(TIMING_HOOK)]} {
    source $::env(TIMING_HOOK)
}

# trial routes
# a global route that is not kept shows what the wires round the srams cost
set estimate routes
global_route -allow_congestion
estimate_parasitics -global_routing
puts "estimate: $estimate"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > $reports/5_timing_setup_$estimate.rpt
if {[info exists ::env(TIMING_HOOK)]} {
    source $::env(TIMING_HOOK)
}
