source $::env(SETTINGS)

# routed timing
# one corner a session, as sign-off times the layout: with both corners loaded, the budget helper takes
# one reference register for both, and read the top's header inputs 8 ps worse in hold than sign-off
# (r17). setup is reported at the slow corner and hold at the fast one
set corner $::env(CORNER)
if {$corner eq "slow"} {
    set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    error "routed timing: no corner $corner"
}
foreach lib $libs {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_STEM).$corner.spef

set stem $::env(REPORT_STEM)
if {$corner eq "slow"} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > ${stem}_setup.rpt
} else {
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -group_path_count 10 -digits 1 > ${stem}_hold.rpt
}
