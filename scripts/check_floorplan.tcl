set failures 0
set checks 0

proc result {ok text} {
    incr ::checks
    if {$ok} {
        puts "PASS: $text"
    } else {
        incr ::failures
        puts "FAIL: $text"
    }
}

proc clean {name} {
    string map {\\ {}} $name
}

proc microns {value} {
    ord::dbu_to_microns $value
}

# inputs
foreach name {LEVEL LEF_FILES DEF_FILE SETTINGS LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach file [list {*}$::env(LEF_FILES) $::env(DEF_FILE) $::env(SETTINGS) $::env(LIMITS)] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}
set level $::env(LEVEL)
if {$level ni {pipe top}} {
    puts "FAIL: LEVEL is $level, not pipe or top"
    exit 1
}
if {[catch {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
    source $::env(SETTINGS)
} message]} {
    puts "FAIL: cannot load the layout: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL: $::env(DEF_FILE) holds no design"
    exit 1
}

# routing limits of the specification
set limits [read [open $::env(LIMITS)]]
if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
    || ![regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    puts "FAIL: $::env(LIMITS) gives no top_layer or top_supply_layer"
    exit 1
}

set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# cells and macros
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
result [expr {[llength $cells] > 0 && [llength $macros] > 0}] "[llength $cells] cells and [llength $macros] macros read"

proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# keep-outs
# no cell may stand within the halo of a macro
set halo $macro_halo
set grid 20.0
set buckets {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] [clean [$inst getName]]]
    for {set i [expr {int(floor(($x0 - $halo) / $grid))}]} {$i <= int(floor(($x1 + $halo) / $grid))} {incr i} {
        for {set j [expr {int(floor(($y0 - $halo) / $grid))}]} {$j <= int(floor(($y1 + $halo) / $grid))} {incr j} {
            dict lappend buckets "$i,$j" $keepout
        }
    }
}
set intruders {}
set epsilon 0.001
foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set key "[expr {int(floor(($x0 + $x1) / 2 / $grid))}],[expr {int(floor(($y0 + $y1) / 2 / $grid))}]"
    if {![dict exists $buckets $key]} continue
    foreach keepout [dict get $buckets $key] {
        lassign $keepout k0 l0 k1 l1 owner
        if {$x0 < $k1 - $epsilon && $x1 > $k0 + $epsilon && $y0 < $l1 - $epsilon && $y1 > $l0 + $epsilon} {
            lappend intruders "[clean [$inst getName]] in the halo of $owner"
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] "no cell within $halo um of a macro ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

# pins
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    if {abs($x0 - $::die_left) < 0.01} { return west }
    if {abs($x1 - $::die_right) < 0.01} { return east }
    if {abs($y0 - $::die_bottom) < 0.01} { return south }
    if {abs($y1 - $::die_top) < 0.01} { return north }
    return inside
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    lsort -unique $layers
}

proc layer_index {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

proc pin_centre_y {bterm} {
    set box [$bterm getBBox]
    expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}
}

set wrong_side {}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    set kind [$bterm getSigType]
    foreach layer [pin_layers $bterm] {
        set limit [expr {$kind in {POWER GROUND} ? $top_supply_layer : $top_layer}]
        if {[layer_index $layer] > [layer_index $limit]} {
            lappend high_pins "$name on $layer"
        }
    }
    if {$kind in {POWER GROUND}} continue
    set side [pin_side $bterm]
    set expected ""
    foreach {pattern edge} $pin_sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        lappend wrong_side "$name has no side in the settings"
    } elseif {$side ne $expected} {
        lappend wrong_side "$name on the $side edge, not $expected"
    }
}
result [expr {[llength $unplaced] == 0}] "every port has a pin ([llength $unplaced] without)"
result [expr {[llength $wrong_side] == 0}] "pins on their edges ([llength $wrong_side] wrong[expr {[llength $wrong_side] ? ", such as [lindex $wrong_side 0]" : ""}])"
result [expr {[llength $high_pins] == 0}] "pins at or below $top_layer, supplies at or below $top_supply_layer ([llength $high_pins] above)"

# lane order
# lane i lies wholly north of lane i + 1 on every edge that carries lanes
foreach {bus width} $lane_buses {
    set previous ""
    set order_ok 1
    set lanes_seen 0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set ys {}
        set valid [$block findBTerm "[string map {data valid key valid index valid} $bus]\[$lane\]"]
        if {$valid ne "NULL"} {
            lappend ys [pin_centre_y $valid]
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            set bterm [$block findBTerm "$bus\[[expr {$width * $lane + $bit}]\]"]
            if {$bterm eq "NULL"} continue
            lappend ys [pin_centre_y $bterm]
        }
        if {![llength $ys]} continue
        incr lanes_seen
        set top [tcl::mathfunc::max {*}$ys]
        set bottom [tcl::mathfunc::min {*}$ys]
        if {$previous ne "" && $top >= $previous} {
            set order_ok 0
        }
        set previous $bottom
    }
    result [expr {$order_ok && $lanes_seen == $lane_count}] "$bus in lane order north to south over $lanes_seen of $lane_count lanes"
}

# routing layers of the flow
result [expr {[lindex $routing_layers end] eq $top_layer}] "flow routes signals up to [lindex $routing_layers end], the specification's top layer is $top_layer"
set high_wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_index $top_supply_layer]} {
                lappend high_wires "[$net getName] on [$layer getName]"
            }
        }
    }
}
result [expr {[llength [lsort -unique $high_wires]] == 0}] "supply wires at or below $top_supply_layer"

# scan chains
# every flop but the synchronizers is a scan flop, and each chain runs from its scan_in port to its
# scan_out port through scan inputs, past buffers and inverters that repair put in and the scan_en gate
# that the stitch puts before each scan_out
proc chain_targets {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set gate [expr {[string match scan_out_gate_* [$inst getName]] && $pin in {A B}}]
            if {$gate || [regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
                lappend found [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

# the flops of one chain from its scan_in port, and where it ends
proc trace_chain {start} {
    set flops {}
    set net [$start getNet]
    while {1} {
        if {$net eq "NULL"} {
            return [list $flops "an open link"]
        }
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            return [list $flops "a link to [llength $targets] scan inputs"]
        }
        lassign [lindex $targets 0] kind item
        if {$kind eq "port"} {
            return [list $flops [$item getName]]
        }
        set inst [$item getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list $flops "[clean [$inst getName]]/[[$item getMTerm] getName]"]
        }
        if {[llength $flops] > 100000} {
            return [list $flops "a loop"]
        }
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^DFF} $master] && ![regexp $synchronizer_pattern [clean [$inst getName]]]} {
        lappend plain_flops [clean [$inst getName]]
    }
}
result [expr {[llength $plain_flops] == 0}] "every flop but the synchronizers is a scan flop ([llength $plain_flops] plain[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}])"

proc check_chain {chain expected_end} {
    set start [$::block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        result 0 "chain $chain has no scan_in port"
        return {}
    }
    lassign [trace_chain $start] flops end
    result [expr {$end eq $expected_end}] "chain $chain: [llength $flops] flops from scan_in\[$chain\] to $end"
    foreach flop $flops {
        dict incr ::scan_flops $flop
    }
    return $flops
}

if {$level eq "pipe"} {

    # utilization
    # cells, taps and buffers included, and srams, over the core
    set used [expr {($cell_area + $macro_area) / $core_area}]
    result [expr {abs($used - $utilization) <= $utilization_tolerance}] [format "utilization %.1f%%, target %.0f%% within %.0f points" \
        [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

    # sram rows
    set levels {}
    set results {}
    set buckets {}
    set action ""
    foreach inst $macros {
        set name [clean [$inst getName]]
        if {[[$inst getMaster] getName] eq $action_master} {
            set action $inst
        } elseif {[regexp $level_pattern $name -> lane index]} {
            dict set levels $lane $index $inst
        } elseif {[regexp $result_pattern $name -> index]} {
            dict set results $index $inst
        } elseif {[regexp $bucket_pattern $name -> index]} {
            dict set buckets $index $inst
        }
    }
    set complete [expr {[dict exists $levels 0] && [dict exists $levels 1] && [dict size [dict get $levels 0]] == 12
        && [dict size [dict get $levels 1]] == 12 && [dict size $results] == 4 && [dict size $buckets] == 4 && $action ne ""}]
    result $complete "24 level, 4 result, 4 bucket and 1 action srams found"
    if {$complete} {
        set rows [dict create north {} south {}]
        for {set index 0} {$index < 12} {incr index} {
            dict lappend rows north [dict get $levels 0 $index]
            dict lappend rows south [dict get $levels 1 $index]
        }
        foreach index {0 1 2 3} {
            dict lappend rows north [dict get $results $index]
            dict lappend rows south [dict get $buckets $index]
        }

        # the north row turns its address end south and the south row north. even slots face east and odd
        # slots west, so that each pair shares one pin channel
        set core_bottom [microns [$core yMin]]
        set core_top [microns [$core yMax]]
        set misoriented {}
        set misplaced {}
        set channels {}
        foreach row {north south} {
            set previous ""
            set slot 0
            foreach inst [dict get $rows $row] {
                set orientation [$inst getOrient]
                if {$row eq "north"} {
                    set expected [expr {$slot % 2 ? "MX" : "R180"}]
                } else {
                    set expected [expr {$slot % 2 ? "R0" : "MY"}]
                }
                if {$orientation ne $expected} {
                    lappend misoriented "[clean [$inst getName]] is $orientation, not $expected"
                }
                lassign [box_of $inst] x0 y0 x1 y1
                if {($row eq "north" && ($y1 > $core_top + 0.001 || $y1 < $core_top - 0.05)) || ($row eq "south" && ($y0 < $core_bottom - 0.001 || $y0 > $core_bottom + 0.05))} {
                    lappend misplaced "[clean [$inst getName]] is off the $row edge of the core"
                }
                if {$previous ne ""} {
                    lassign $previous p0 p1
                    if {$x0 < $p1 - 0.01} {
                        lappend misplaced "[clean [$inst getName]] is not east of its west neighbour"
                    }
                    if {$slot % 2} {
                        lappend channels [expr {$x0 - $p1}]
                    }
                }
                set previous [list $x0 $x1]
                incr slot
            }
        }
        result [expr {[llength $misoriented] == 0}] "sram orientation ([llength $misoriented] wrong[expr {[llength $misoriented] ? ", such as [lindex $misoriented 0]" : ""}])"
        result [expr {[llength $misplaced] == 0}] "srams in level order west to east on the core edges ([llength $misplaced] out[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}])"
        set narrow [tcl::mathfunc::min {*}$channels]
        set wide [tcl::mathfunc::max {*}$channels]
        result [expr {$narrow >= $pin_channel - 1.0 && $wide <= $pin_channel + 1.0}] [format "pin channels %.2f to %.2f um, target %.0f within 1" $narrow $wide $pin_channel]

        # the action sram closes the spine at the east end
        lassign [box_of $action] x0 y0 x1 y1
        set north_bottom [lindex [box_of [dict get $levels 0 0]] 1]
        set south_top [lindex [box_of [dict get $levels 1 0]] 3]
        set east_end 1
        foreach inst $macros {
            if {[lindex [box_of $inst] 2] > $x1 + 0.01} {
                set east_end 0
            }
        }
        result [expr {$y0 >= $south_top && $y1 <= $north_bottom && $east_end}] "action sram in the spine at the east end"
        result [expr {abs(($north_bottom - $south_top) - $spine_height) <= 1.0}] [format "spine %.2f um, target %.0f within 1" [expr {$north_bottom - $south_top}] $spine_height]
    }

    # chains
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend lengths [llength [check_chain $chain "scan_out\[$chain\]"]]
    }
    result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced within one flop ([join $lengths { }])"
}

# the port that a flop's clock comes from, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

if {$level eq "top"} {

    # partitions stacked north to south in order, with narrow channels between them
    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions $inst
        }
    }
    result [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
    set stacked [lsort -command {apply {{a b} {expr {[lindex [box_of $b] 1] < [lindex [box_of $a] 1] ? -1 : 1}}}} $partitions]
    set names [lmap inst $stacked {clean [$inst getName]}]
    result [expr {$names eq {u_pipe0 u_pipe1 u_pipe2 u_pipe3}}] "partitions north to south: [join $names { }]"
    set gaps {}
    for {set i 1} {$i < [llength $stacked]} {incr i} {
        lappend gaps [expr {[lindex [box_of [lindex $stacked [expr {$i - 1}]]] 1] - [lindex [box_of [lindex $stacked $i]] 3]}]
    }
    if {[llength $gaps]} {
        result [expr {[tcl::mathfunc::max {*}$gaps] <= $channel_limit && [tcl::mathfunc::min {*}$gaps] > 0}] \
            "channels between partitions [join [lmap gap $gaps {format %.2f $gap}] { }] um, at most $channel_limit"
    }
    set ratio [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]
    result [expr {$ratio >= 2.2 && $ratio <= 2.8}] [format "outline %.1f x %.1f um, %.2f times as tall as wide" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $ratio]

    # chains: the partitions' own through the top's ports, then the top's two
    foreach inst $stacked index {0 1 2 3} {
        for {set chain 0} {$chain < $partition_chains} {incr chain} {
            set top_chain [expr {$partition_chains * $index + $chain}]
            check_chain $top_chain "u_pipe$index/scan_in\[$chain\]"
            set out [$inst findITerm "scan_out\[$chain\]"]
            set reaches {}
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                set reaches [chain_targets [$out getNet]]
            }
            result [expr {[llength $reaches] == 1 && [[lindex $reaches 0 1] getName] eq "scan_out\[$top_chain\]"}] \
                "u_pipe$index/scan_out\[$chain\] reaches scan_out\[$top_chain\]"
        }
    }
    dict for {clock chains} $scan_groups {
        foreach chain $chains {
            set flops [check_chain $chain "scan_out\[$chain\]"]
            set foreign 0
            foreach flop $flops {
                if {[clock_root [$block findInst $flop]] ne $clock} {
                    incr foreign
                }
            }
            result [expr {$foreign == 0}] "chain $chain holds only flops of $clock ($foreign others)"
        }
    }
}

# every scan flop in exactly one chain
set missing 0
set repeated 0
dict for {flop count} $scan_flops {
    if {$count == 0} { incr missing }
    if {$count > 1} { incr repeated }
}
result [expr {$missing == 0 && $repeated == 0}] "every scan flop in one chain ($missing in none, $repeated in several)"

puts "$checks checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
