source $::env(SETTINGS)

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]

# blocks by role
set partitions {}
set journal {}
set counters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[$master getName] eq $partition_master && [regexp $partition_pattern $name -> index]} {
        dict set partitions $index $inst
    } elseif {[regexp $journal_pattern $name]} {
        lappend journal $inst
    } elseif {[regexp $counter_pattern $name -> pipe bank]} {
        dict set counters $pipe $bank $inst
    } else {
        error "floorplan: no role for block $name"
    }
}
if {[dict size $partitions] != $partition_count || [llength $journal] != 2 || [dict size $counters] != 4} {
    error "floorplan: expected $partition_count partitions, 2 journal srams and 4 pairs of counter register files"
}

# outline
# the partitions stack north to south under the north strip, with narrow channels between them. A margin
# on each side holds the port buffers, the update bus down the west side and the count events up the east
set row_height 0.27
set site_width 0.054
set partition [dict get $partitions 0]
set partition_width [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[$partition getMaster] getHeight]]
set die_width [expr {ceil((2 * $side_margin + $partition_width) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_margin + $partition_count * $partition_height + ($partition_count - 1) * $partition_channel + $north_strip) / $row_height) * $row_height}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um" $die_width $die_height $partition_width $partition_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# partitions
# pipe 0 is the northern one
set partition_left [expr {round($side_margin / $partition_grid) * $partition_grid}]
set partition_bottoms {}
for {set index 0} {$index < $partition_count} {incr index} {
    set top [expr {$die_height - $north_strip - $index * ($partition_height + $partition_channel)}]
    set bottom [expr {$core_bottom + round(($top - $partition_height - $core_bottom) / $partition_grid) * $partition_grid}]
    dict set partition_bottoms $index $bottom
    place_macro -macro_name [[dict get $partitions $index] getName] -location [list $partition_left $bottom] -orientation R0 -exact
}

# journal, north-west
# the two srams are read together, so they face each other across a channel that holds the apply
# engine's read side. the update bus leaves it down the west side
set sram_width [ord::dbu_to_microns [[[lindex $journal 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $journal 0] getMaster] getHeight]]
set journal_y [expr {$core_top - $sram_height}]
place_macro -macro_name [[lindex $journal 0] getName] -location [list $core_left $journal_y] -orientation MY
place_macro -macro_name [[lindex $journal 1] getName] -location [list [expr {$core_left + $sram_width + 12.0}] $journal_y] -orientation R0

# counters, north-east
# each pipe has a face-to-face pair of register files, pipe 0 westmost, where its count events end after
# coming up the east side
set regfile_width [ord::dbu_to_microns [[[dict get $counters 0 0] getMaster] getWidth]]
set regfile_height [ord::dbu_to_microns [[[dict get $counters 0 0] getMaster] getHeight]]
set pair_width [expr {2 * $regfile_width + $counter_channel}]
set counters_left [expr {$core_right - 4 * $pair_width - 3 * 2 * $macro_halo}]
set counter_y [expr {$core_top - $regfile_height}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    set x [expr {$counters_left + $pipe * ($pair_width + 2 * $macro_halo)}]
    place_macro -macro_name [[dict get $counters $pipe 0] getName] -location [list $x $counter_y] -orientation MY
    place_macro -macro_name [[dict get $counters $pipe 1] getName] -location [list [expr {$x + $regfile_width + $counter_channel}] $counter_y] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

source flow/pin_edge_keepout.tcl

# pins
proc place_pin_at {name layer edge position} {
    switch $edge {
        west  { set location [list 0 $position] }
        east  { set location [list $::die_width $position] }
        north { set location [list $position $::die_height] }
        south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc pin_centre {inst pin} {
    set box [[[$inst getMaster] findMTerm $pin] getBBox]
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns [expr {$x + ([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]
}

# headers west and verdicts east, each facing the partition pin that it feeds
set lanes [expr {$lane_count / $partition_count}]
for {set index 0} {$index < $partition_count} {incr index} {
    set inst [dict get $partitions $index]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set top_lane [expr {$lanes * $index + $lane}]
        place_pin_at "hdr_valid\[$top_lane\]" $horizontal_pin_layer west [lindex [pin_centre $inst "hdr_valid\[$lane\]"] 1]
        for {set bit 0} {$bit < 72} {incr bit} {
            set y [lindex [pin_centre $inst "hdr_key\[[expr {72 * $lane + $bit}]\]"] 1]
            place_pin_at "hdr_key\[[expr {72 * $top_lane + $bit}]\]" $horizontal_pin_layer west $y
        }
        place_pin_at "vrd_valid\[$top_lane\]" $horizontal_pin_layer east [lindex [pin_centre $inst "vrd_valid\[$lane\]"] 1]
        for {set bit 0} {$bit < 51} {incr bit} {
            set y [lindex [pin_centre $inst "vrd_data\[[expr {51 * $lane + $bit}]\]"] 1]
            place_pin_at "vrd_data\[[expr {51 * $top_lane + $bit}]\]" $horizontal_pin_layer east $y
        }
    }
}

# lane phase west, above pipe 0 where the top's slot register sits
set y [expr {$die_height - $north_strip + 10.0}]
place_pin_at {hdr_slot[0]} $horizontal_pin_layer west $y
place_pin_at {hdr_slot[1]} $horizontal_pin_layer west [expr {$y + $pin_pitch}]

# clocks and resets north, in the middle over the clock trunk
set middle [expr {$die_width / 2}]
set position [expr {$middle - 2 * $pin_pitch}]
foreach name {rst_n clk s_axi_aclk s_axi_aresetn} {
    place_pin_at $name $vertical_pin_layer north $position
    set position [expr {$position + $pin_pitch}]
}

# axi4-lite north, between the journal and the counters
set names {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match s_axi_* $name] && $name ni {s_axi_aclk s_axi_aresetn}} {
        lappend names $name
    }
}
set names [lsort -dictionary $names]
set position [expr {$middle - 4.0 - [llength $names] * $pin_pitch}]
foreach name $names {
    place_pin_at $name $vertical_pin_layer north $position
    set position [expr {$position + $pin_pitch}]
}

# scan south, in chain order under the partitions' own scan pins
set names {scan_en test_mode}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pipe [dict get $partitions [expr {$partition_count - 1}]]
set position [expr {[lindex [pin_centre $south_pipe {scan_in[0]}] 0] - [llength $names] * $pin_pitch / 2}]
foreach name $names {
    place_pin_at $name $vertical_pin_layer south $position
    set position [expr {$position + $pin_pitch}]
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(RESULT_DIR)/2_floorplan.odb
write_def $::env(RESULT_DIR)/2_floorplan.def
