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
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
if {[info exists ::env(PLACE_HOOK)]} {
    source $::env(PLACE_HOOK)
}

# global placement
global_placement -timing_driven -density $place_density
if {[info exists channel_stage_pattern]} {
    source flow/channel_stages.tcl
}

# scan chains
source flow/stitch.tcl

# ports and repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# repair on trial routes
# wires round the srams come out longer than the placement estimate, so drivers are sized once more on
# global routes, which serve only this repair
detailed_placement
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup

# detailed placement
detailed_placement
check_placement
estimate_parasitics -placement

# reports
# these are the figures of this session. make pipe-timing and top-timing time the saved placement afresh
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(RESULT_DIR)/5_place.odb
write_def $::env(RESULT_DIR)/5_place.def
write_verilog $::env(RESULT_DIR)/5_place.v
