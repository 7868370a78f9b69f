source $::env(SETTINGS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# timing view
# this session holds one corner and constraints without driving cells, so that no arc carries another
# corner's delays or the driver of the clock port. the routed tree's latency goes into the view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(RESULT_DIR)/abstract/$::env(DESIGN)_$::env(CORNER).lib
