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

# register groups on global routes
# placement estimates read the trunk 30 ps faster than its routes and the top's trees 20 ps slower, so
# routed the top's registers came 20 ps ahead of the partitions' and every header input took hold
# cells. the groups are padded again to the partitions' mean as the global routes give it, ahead of
# any hold repair
if {[info exists partition_balance]} {
    source flow/clock_groups.tcl
    set block [ord::get_db_block]
    set clock_group_pads [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_group_pad_*]]
    set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *${partition_master}_slow.lib]
    set file [open [file rootname $view].latency]
    set text [read $file]
    close $file
    if {![regexp {mean_register_latency ([0-9.]+)} $text -> inside]} {
        error "global route: no mean register latency beside $view"
    }
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set total [expr {$total + [slow_clock_arrival [get_pins [$inst getName]/clk] clk]}]
        incr count
    }
    set partition_goal [expr {$total / $count + $inside}]
    puts [format "global route: partition clk pins at %.1f ps, registers at %.1f ps" [expr {$total / $count}] $partition_goal]
    global_route -start_incremental
    balance_clock_groups $partition_balance $partition_goal $clock_group_tolerance {}
    if {[info exists clock_balance]} {
        balance_clock_groups [lindex $clock_balance 0] $partition_goal $clock_group_tolerance {}
    }
    detailed_placement
    global_route -verbose -end_incremental
    estimate_parasitics -global_routing
}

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
