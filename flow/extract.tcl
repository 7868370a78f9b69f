source $::env(SETTINGS)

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

