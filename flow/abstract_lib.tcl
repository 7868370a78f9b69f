source $::env(SETTINGS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# timing view
# this session holds one corner and constraints without driving cells, so that no arc carries another
# corner's delays or the driver of the clock port
read_sdc $::env(VIEW_SDC)
source constraints/scan_free.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
}
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(RESULT_DIR)/abstract/$::env(DESIGN)_$::env(CORNER).lib
