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
set block [ord::get_db_block]
set reports $::env(RESULT_DIR)/reports
set final $::env(RESULT_DIR)/final
file mkdir $reports $final

# routed parasitics
# extracted from the route stage's def, as sign-off extracts
read_spef -corner slow $::env(ROUTE_SPEF_STEM).slow.spef
read_spef -corner fast $::env(ROUTE_SPEF_STEM).fast.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

set before [cell_places]
remove_fillers
global_route -start_incremental

# setup
# global routing's estimates read the long nets of the update bus to the level srams' write-data pins
# about 30 ps faster than their routed wires, so the endpoints that the routed parasitics leave under the
# margin are repaired here, with the logic kept and no cell moved
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_cell_moves
report_worst_slack -min -digits 1

# hold is left to the clock tree stage's repair, since a repair here reads the fast corner on estimates
# and put some hundreds of delay cells on paths that the routed parasitics show with 9 ps to spare
# legalize and reroute
# only new and changed cells may move, and every net on a pin of one of them loses its wires
set after [cell_places]
set changed {}
set locked {}
dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        lappend changed $name
    }
}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $changed] cells new or changed, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1
write_db $::env(RESULT_DIR)/9_eco.odb

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# final database
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
