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

# register latency
# the view gives only the earliest and latest path of the tree, and the top balances its own registers
# to the mean of the partition's registers, which is where the port budgets of both levels count from
set block [ord::get_db_block]
set total 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
}
if {!$count} {
    error "view: no register of clk has an arrival"
}
set file [open $::env(RESULT_DIR)/abstract/$::env(DESIGN)_$::env(CORNER).latency w]
puts $file [format "mean_register_latency %.1f" [expr {$total / $count}]]
puts $file "registers $count"
close $file
