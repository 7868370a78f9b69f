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
set db [ord::get_db]

# synthesized area
# the scan swap later trades each plain flop for its scan twin, so the twin's extra area is counted here
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && ![regexp $synchronizer_pattern [$inst getName]]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - $area}]
    }
}

# srams by role
set levels {}
set results {}
set buckets {}
set action {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $action_master} {
        set action $inst
    } elseif {[regexp $level_pattern $name -> lane level]} {
        dict set levels $lane $level $inst
    } elseif {[regexp $result_pattern $name -> index]} {
        dict set results $index $inst
    } elseif {[regexp $bucket_pattern $name -> index]} {
        dict set buckets $index $inst
    } else {
        error "floorplan: no role for sram $name"
    }
}
if {[dict size $levels] != 2 || [dict size [dict get $levels 0]] != 12 || [dict size [dict get $levels 1]] != 12
    || [dict size $results] != 4 || [dict size $buckets] != 4 || $action eq ""} {
    error "floorplan: expected 2 x 12 level, 4 result, 4 bucket and 1 action srams"
}

# outline
# the core is two sram rows and the spine tall. its width is the area of cells and srams over the target
# utilization and that height, with an allowance for taps and repair, but never less than the eight sram
# pairs and the east strip need
set row_height 0.27
set site_width 0.054
set sram [dict get $levels 0 0]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
set core_height [expr {ceil((2 * $sram_height + $spine_height) / $row_height) * $row_height}]
set core_width [expr {($cell_area * (1 + $growth_allowance) + $macro_area) / ($utilization * $core_height)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set pair_width [expr {2 * $sram_width + $pin_channel}]
set east_strip [expr {$core_width - $west_margin - 8 * $pair_width - 7 * $pair_gap}]
if {$east_strip < $east_strip_min} {
    set core_width [expr {ceil(($core_width + $east_strip_min - $east_strip) / $site_width) * $site_width}]
    set east_strip [expr {$core_width - $west_margin - 8 * $pair_width - 7 * $pair_gap}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, srams %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, east strip %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $east_strip]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# sram rows
# each pair faces its pins into a shared channel, and every level sram turns its address end to the spine.
# in R0 the pins are on the west edge with the address at the top
set north_y [expr {$core_top - $sram_height}]
set south_y $core_bottom
set north_row [list]
set south_row [list]
for {set level 0} {$level < 12} {incr level} {
    lappend north_row [dict get $levels 0 $level]
    lappend south_row [dict get $levels 1 $level]
}
foreach index {0 1 2 3} {
    lappend north_row [dict get $results $index]
    lappend south_row [dict get $buckets $index]
}
for {set slot 0} {$slot < 16} {incr slot} {
    set pair [expr {$slot / 2}]
    set x [expr {$core_left + $west_margin + $pair * ($pair_width + $pair_gap)}]
    if {$slot % 2} {
        set x [expr {$x + $sram_width + $pin_channel}]
        set north_orientation MX
        set south_orientation R0
    } else {
        set north_orientation R180
        set south_orientation MY
    }
    place_macro -macro_name [[lindex $north_row $slot] getName] -location [list $x $north_y] -orientation $north_orientation
    place_macro -macro_name [[lindex $south_row $slot] getName] -location [list $x $south_y] -orientation $south_orientation

    # snapping the flipped north row to the M4 tracks can lift it out of the core, so it goes one track
    # pitch down, which keeps its pins on track
    set north [lindex $north_row $slot]
    set box [$north getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $core_top} {
        $north setPlacementStatus PLACED
        place_macro -macro_name [$north getName] -exact -orientation $north_orientation \
            -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - 0.048}]]
    }
}

# action sram
# it closes the spine at the east edge with its pins facing west to the compare logic. the verdict
# registers sit in the east strip above and below it
set action_width [ord::dbu_to_microns [[$action getMaster] getWidth]]
set action_height [ord::dbu_to_microns [[$action getMaster] getHeight]]
set spine_bottom [expr {$south_y + $sram_height}]
set spine_top $north_y
set action_y [expr {($spine_bottom + $spine_top - $action_height) / 2}]
place_macro -macro_name [$action getName] -location [list [expr {$core_right - $action_width}] $action_y] -orientation R0
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# channel mouths
# the result and bucket channels send their read data into the spine and east to the compare logic, so
# wires turn at the channel's spine end over the srams' corners. soft blockages keep the placer's cells
# off those corners, which the trial global route showed crowded past what detailed routing fills
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set row_boxes {}
foreach inst [concat [dict values $results] [dict values $buckets]] {
    set box [$inst getBBox]
    lappend row_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
foreach west $row_boxes {
    lassign $west west_left west_bottom west_right west_top
    foreach east $row_boxes {
        lassign $east east_left east_bottom east_right east_top
        if {abs($east_bottom - $west_bottom) > 1.0 || abs($east_left - $west_right - $pin_channel) > 0.5} continue
        set left [expr {$west_right - $mouth_overhang}]
        set right [expr {$east_left + $mouth_overhang}]
        if {$west_top < $spine_middle} {
            set bottom [expr {$west_top - $mouth_overlap}]
            set top [expr {$west_top + $mouth_depth}]
        } else {
            set bottom [expr {$west_bottom - $mouth_depth}]
            set top [expr {$west_bottom + $mouth_overlap}]
        }
        set blockage [odb::dbBlockage_create $block {*}[lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}]]
        $blockage setSoft
        puts [format "floorplan: soft blockage at the channel mouth %.2f %.2f %.2f %.2f" $left $bottom $right $top]
    }
}

source flow/pin_edge_keepout.tcl

# compare region
# the entry compares and the state sit in the bucket channels beside the srams' read-data pins, where the
# 245 bucket bits leave the srams, and the route origin and length are carried there by their pipeline
# copies. with the compares in the spine the bucket bits overflowed the channel mouths, and with the
# copies left to the placer the origin crossed the partition and back in the compare cycle
set region [odb::dbRegion_create $block compare]
foreach west [dict values $buckets] {
    foreach east [dict values $buckets] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {abs([$east_box xMin] - [$west_box xMax] - [ord::microns_to_dbu $pin_channel]) > [ord::microns_to_dbu 0.5]} continue
        set data_top [$west_box yMin]
        foreach iterm [concat [$west getITerms] [$east getITerms]] {
            if {[string match rd_out* [[$iterm getMTerm] getName]]} {
                set data_top [expr {max($data_top, [[$iterm getBBox] yMax])}]
            }
        }
        odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] $data_top
        puts [format "floorplan: compare region %.2f %.2f %.2f %.2f" {*}[lmap value [list [$west_box xMax] [$west_box yMin] [$east_box xMin] $data_top] {ord::dbu_to_microns $value}]]
    }
}
set group [odb::dbGroup_create $region compare]
set members 0
foreach inst [$block getInsts] {
    if {[regexp $compare_pattern [string map {\\ {}} [$inst getName]]]} {
        $group addInst $inst
        incr members
    }
}
puts "floorplan: $members cells in the compare region"

# pins
proc place_pin_row {names layer edge start step} {
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
            north { set location [list $position $::die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# headers west, lane 0 above lane 1 around the middle of the spine
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set names [list "hdr_valid\[$lane\]"]
    for {set bit 0} {$bit < 72} {incr bit} {
        lappend names "hdr_key\[[expr {72 * $lane + $bit}]\]"
    }
    if {$lane == 0} {
        place_pin_row $names $horizontal_pin_layer west [expr {$spine_middle + 2 * $pin_pitch}] $pin_pitch
    } else {
        place_pin_row $names $horizontal_pin_layer west [expr {$spine_middle - 2 * $pin_pitch}] [expr {-$pin_pitch}]
    }
}
place_pin_row {hdr_slot[0] hdr_slot[1]} $horizontal_pin_layer west [expr {$spine_middle - $pin_pitch / 2}] $pin_pitch

# verdicts and count events east, lane 0 above the spine and lane 1 below it
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set names [list "vrd_valid\[$lane\]"]
    for {set bit 0} {$bit < 51} {incr bit} {
        lappend names "vrd_data\[[expr {51 * $lane + $bit}]\]"
    }
    lappend names "cnt_valid\[$lane\]"
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "cnt_index\[[expr {8 * $lane + $bit}]\]"
    }
    if {$lane == 0} {
        place_pin_row $names $horizontal_pin_layer east [expr {$spine_top + 2.0}] $pin_pitch
    } else {
        place_pin_row $names $horizontal_pin_layer east [expr {$spine_bottom - 2.0}] [expr {-$pin_pitch}]
    }
}

# update bus north, from the west end
set names {upd_valid upd_switch upd_ready upd_busy upd_error}
foreach {bus width} {upd_target 5 upd_row 8 upd_data 128} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
}
place_pin_row $names $vertical_pin_layer north [expr {$core_left + $west_margin / 2}] $pin_pitch

# clock and reset north, over the channel nearest the middle
set middle [expr {$die_width / 2}]
set best ""
for {set pair 0} {$pair < 8} {incr pair} {
    set channel [expr {$core_left + $west_margin + $pair * ($pair_width + $pair_gap) + $sram_width + $pin_channel / 2}]
    if {$best eq "" || abs($channel - $middle) < abs($best - $middle)} {
        set best $channel
    }
}
set clock_channel $best
place_pin_row {clk rst_n} $vertical_pin_layer north $clock_channel 1.0

# scan south, chain by chain over the same channel
set names {scan_en test_mode}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row $names $vertical_pin_layer south [expr {$clock_channel - 8 * $pin_pitch}] $pin_pitch

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(RESULT_DIR)/2_floorplan.odb
write_def $::env(RESULT_DIR)/2_floorplan.def
