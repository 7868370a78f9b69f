source $::env(SETTINGS)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# parasitics of the written layout
# the layout is read back from its def, as every later reader sees it, and extracted by the tool that
# sign-off extracts with (see tools/README.rst). the routing session's own extraction read the top's
# clock trunk 39 ps faster at the slow corner
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# via resistances
# the technology LEF gives the cuts none, so they take the platform's figures (in kilohm there), which
# added about 300 ohm to each long trunk net
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohm]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohm * 1000.0}]
        incr cuts
    }
}
close $file
if {!$cuts} {
    error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# the platform has one set of extraction rules, so every corner's file holds the same extraction
foreach corner {slow typical fast} {
    write_spef $::env(SPEF_STEM).$corner.spef
}

# routed timing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_STEM).slow.spef
read_spef -corner fast $::env(SPEF_STEM).fast.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
set stem $::env(REPORT_STEM)
report_checks -path_delay max -group_path_count 30 -fields {slew capacitance fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 -corner fast > ${stem}_hold.rpt
