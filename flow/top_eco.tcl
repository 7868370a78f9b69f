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
set eco $::env(RESULT_DIR)/eco
file mkdir $reports $final $eco

# routed parasitics
# extracted from the route stage's def, as sign-off extracts
read_spef -corner slow $::env(ROUTE_SPEF_STEM).slow.spef
read_spef -corner fast $::env(ROUTE_SPEF_STEM).fast.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# header input buffers
# flat timing read a header input's setup about 12 ps under the views' figure and its hold about 25 ps
# under it (runs r09 and r10, views without the partition's variation), and an input buffer of the regular flavor takes about 17 ps more than the
# slvt one at the slow corner and 4 ps more at the fast one. a header input whose shorter side in those
# terms is under the margin gets the flavor of input buffer that lengthens that side: slvt where setup
# is shorter, regular where hold is. a swap that leaves the shorter side no longer is taken back. a cell
# of another master loses its nets' parasitics in this session, so they are read again to judge. these
# are estimates: after extraction, header_flat.tcl settles each input on flat timing's own figures
proc header_window {port} {
    set setup [find_timing_paths -from $port -path_delay max -corner slow]
    set hold [find_timing_paths -from $port -path_delay min -corner fast]
    if {![llength $setup] || ![llength $hold]} {
        error "eco: no header path from [get_full_name $port]"
    }
    list [expr {[get_property [lindex $setup 0] slack] - $::header_setup_gap}] \
        [expr {[get_property [lindex $hold 0] slack] - $::header_hold_gap}]
}

proc read_route_parasitics {} {
    read_spef -corner slow $::env(ROUTE_SPEF_STEM).slow.spef
    read_spef -corner fast $::env(ROUTE_SPEF_STEM).fast.spef
}

proc input_buffer {port} {
    set sinks {}
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] != 1 || ![string match BUF* [[[lindex $sinks 0] getMaster] getName]]} {
        return ""
    }
    lindex $sinks 0
}

set swaps {}
foreach port [get_ports $header_ports] {
    lassign [header_window $port] setup hold
    if {min($setup, $hold) >= $header_margin} continue
    set buffer [input_buffer $port]
    if {$buffer eq ""} {
        puts "eco: [get_full_name $port] has no single input buffer, left as it is"
        continue
    }
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavor]} continue
    set to [expr {$setup < $hold ? "SL" : "R"}]
    if {$flavor eq $to} continue
    $buffer swapMaster [[ord::get_db] findMaster $stem$to]
    lappend swaps [list $port $buffer $master $to [expr {min($setup, $hold)}]]
}
if {[llength $swaps]} {
    read_route_parasitics
}
set undone 0
foreach swap $swaps {
    lassign $swap port buffer master to start
    lassign [header_window $port] setup hold
    if {min($setup, $hold) > $start} {
        puts [format "eco: %s input buffer %s -> %s, margins %.1f ps setup and %.1f ps hold from %.1f" \
            [get_full_name $port] $master $to $setup $hold $start]
        continue
    }
    $buffer swapMaster [[ord::get_db] findMaster $master]
    incr undone
}
if {$undone} {
    read_route_parasitics
}
puts "eco: [expr {[llength $swaps] - $undone}] header input buffers of another flavor, $undone taken back"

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

# update bus launch
# the tree builder hung the registers behind each clock gate of the update bus on a chain of buffers with
# one load each, so the bus launches at 0.91 ns against a mean of 0.74 at the slow corner and misses setup
# into the channel stages at the far pipes. the first buffers of the chain after the one at the gate are
# bypassed, and the stages near the north strip then get hold cells
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set gates {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp $channel_stage_pattern $end] || [regexp $channel_stage_pattern $start]} continue
    set net [[[$block findInst [file dirname $start]] findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict set gates [$inst getName] $inst
            break
        }
        set net [[$inst findITerm A] getNet]
    }
}
set rerouted {}
dict for {name gate} $gates {
    set bypassed 0
    set net [[$gate findITerm GCLK] getNet]
    set first 1
    while {[llength [$net getITerms]] == 2} {
        set buffer ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {[$buffer findITerm A] eq "NULL" || [$buffer findITerm Y] eq "NULL"} break
        set output [[$buffer findITerm Y] getNet]
        if {$first || [llength [$output getITerms]] != 2 || $bypassed >= $bus_launch_bypass} {
            set first 0
            set net $output
            continue
        }
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr bypassed
    }
    lappend rerouted $net
    puts "eco: clock gate $name, $bypassed single-load buffers bypassed"
}

# setup and slew
# repair reads the routed parasitics and keeps the logic as it is, so only the missed ends change. it runs
# ahead of the clock pads and hold cells, since setup repair takes out buffers
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_remap -skip_cell_moves

# register groups
# the tree was balanced on placement estimates, and the parasitics of the routed def leave some groups
# and the axi tree ahead of the top's mean. groups of clk ahead of it by more than the tolerance are
# padded to it
source flow/clock_groups.tcl
set clock_group_pads [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_group_pad_*]]
set arrivals {}
dict for {key pins} [clock_groups clk] {
    foreach pin $pins {
        set time [slow_clock_arrival $pin clk]
        if {$time ne ""} {
            lappend arrivals $time
        }
    }
}
if {![llength $arrivals]} {
    error "eco: no register of clk has an arrival"
}
set top_goal [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: top registers of clk at %.1f ps" $top_goal]
balance_clock_groups clk $top_goal $clock_group_tolerance {}
# the axi tree is padded as a whole, since its own groups are balanced among themselves and the paths
# between them have no hold cells of the eco
pad_clock_port s_axi_aclk $top_goal $clock_group_tolerance

# port registers
# their clock pins were padded to the mean of clk's registers in the clock tree stage
proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "eco: no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

set port_clock_pins {}
foreach start [get_fanin -to [get_ports $port_registers] -startpoints_only] {
    if {[string match */CLK [get_full_name $start]]} {
        lappend port_clock_pins $start
    }
}
if {![llength $port_clock_pins]} {
    error "eco: no registers drive $port_registers"
}

# hold
# hold repair with a margin over the whole design buffered thousands of header inputs that meet hold, so
# delay cells go only where the fast corner shows a path under the margin into a port register, whose
# clock now comes later, its scan input too, into a channel stage from the update bus, which now launches
# earlier, or from s_axi_aclk to clk
proc fast_hold_slack {pin} {
    set paths [find_timing_paths -path_delay min -through $pin -corner fast]
    if {![llength $paths]} {
        error "eco: no hold path through [get_full_name $pin]"
    }
    get_property [lindex $paths 0] slack
}

proc pad_hold {paths} {
    set block [ord::get_db_block]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set start [get_property $path slack]
        set now $start
        set added 0
        while {$now < $::eco_hold_margin && $added < 6} {
            set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            insert_buffer -buffer_cell $::hold_delay_buffer -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_hold_[incr ::hold_buffers] -net_name eco_hold_net_$::hold_buffers
            incr added
            set now [fast_hold_slack [get_pins $name]]
        }
        puts [format "eco: %s hold from %.1f to %.1f ps with %d buffers" $name $start $now $added]
    }
}

# hold cells on header inputs
# the hold repair on global routes buffered some header inputs that the routed parasitics show with hold
# to spare. on a header input whose setup is under the margin, a hold cell of that repair is taken out
# where the fast corner keeps the hold margin and the header's extra hold margin after it
proc pin_arrival {pin side} {
    set time [get_property [get_pins $pin] arrival_$side]
    if {![string is double -strict $time]} {
        error "eco: no arrival at $pin"
    }
    return $time
}

proc hold_cells_on {path} {
    set cells {}
    foreach point [get_property $path points] {
        if {[regexp {^(hold\d+)/A$} [get_full_name [get_property $point pin]] -> name]} {
            lappend cells $name
        }
    }
    return $cells
}

proc recover_hold_cells {cells hold_margin} {
    set block [ord::get_db_block]
    set removed 0
    foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set setup [get_property [lindex [find_timing_paths -path_delay max -through [get_pins $name/A] -corner slow] 0] slack]
        set hold [fast_hold_slack [get_pins $name/A]]
        set delay [expr {[pin_arrival $name/Y min] - [pin_arrival $name/A min]}]
        if {$setup >= $::eco_setup_margin || $hold - $delay < $hold_margin} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend ::rerouted $input
        incr removed
        puts [format "eco: %s out, setup %.1f ps, hold %.1f ps less %.1f" $name $setup $hold $delay]
    }
    return $removed
}

set recovered 0
foreach port [get_ports $header_ports] {
    set paths [find_timing_paths -path_delay max -from $port -corner slow]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $eco_setup_margin} {
        incr recovered [recover_hold_cells [hold_cells_on [lindex $paths 0]] [expr {$eco_hold_margin + $view_inside_derate}]]
    }
}
puts "eco: $recovered hold cells out of header inputs"

# the crossings from s_axi_aclk to clk carry chains of hold cells, and the routes of this stage moved their
# setup by a few picoseconds either way, so those under the setup margin lose the hold cells they can spare
set cells {}
foreach path [find_timing_paths -path_delay max -from [get_clocks s_axi_aclk] -to [get_clocks clk] -corner slow \
    -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1] {
    lappend cells {*}[hold_cells_on $path]
}
set recovered [recover_hold_cells [lsort -unique $cells] $eco_hold_margin]
puts "eco: $recovered hold cells out of crossings"

set hold_buffers 0
set port_data_pins {}
foreach pin $port_clock_pins {
    set register [file dirname [get_full_name $pin]]
    foreach input {D SI} {
        if {[[$block findInst $register] findITerm $input] ne "NULL"} {
            lappend port_data_pins [get_pins $register/$input]
        }
    }
}
pad_hold [find_timing_paths -path_delay min -to $port_data_pins -corner fast -slack_max $eco_hold_margin \
    -group_path_count 100 -endpoint_path_count 1]
set stage_paths {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    if {[regexp $channel_stage_pattern [get_full_name [get_property $path endpoint]]]
        && ![regexp $channel_stage_pattern [get_full_name [get_property $path startpoint]]]} {
        lappend stage_paths $path
    }
}
pad_hold $stage_paths
pad_hold [find_timing_paths -path_delay min -from [get_clocks s_axi_aclk] -to [get_clocks clk] -corner fast \
    -slack_max $eco_hold_margin -group_path_count 1000 -endpoint_path_count 1]
# header inputs into the partitions keep the header's extra hold margin, where their setup keeps the margin
# with one more delay cell
set header_paths {}
foreach path [find_timing_paths -path_delay min -from [get_ports $header_ports] -corner fast \
    -slack_max $view_inside_derate -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set setup [find_timing_paths -path_delay max -to $pin -corner slow]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] >= $eco_setup_margin + $hold_cell_slow_delay} {
        lappend header_paths $path
    }
}
set eco_hold_margin $view_inside_derate
pad_hold $header_paths

# port buffers
# setup repair moved the first buffer of some scan inputs up to 62 um from their port. the top's timing
# view then gives such a port the whole wire as pin capacitance, which slows the chip's driver more than
# the wire itself does and read hold 2.6 ps better than flat timing. every data input whose net reaches
# further than this gets a buffer next to its port
set port_net_reach 20
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [get_property [get_ports [$bterm getName]] clocks]]} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $port_x) + abs($y - $port_y))}]
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $loads] || [ord::dbu_to_microns $reach] <= $port_net_reach} continue
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] \
        -buffer_name eco_port_[incr port_buffers] -net_name eco_port_net_$port_buffers
    puts [format "eco: %s reaches %.1f um, buffered at its port" [$bterm getName] [ord::dbu_to_microns $reach]]
}
puts "eco: $port_buffers port buffers"

# wide nets
# a net whose pins lie within a partition's width on both sides of it can't be buffered on its way, and
# sign-off reads the slew of such a wire about 13% over the flow's figure, which left one from a scan input
# on the south edge 3 ps over the limit. such nets with a load over the flow's own threshold get wires of
# twice the width and are routed again. nets in the margins are left alone, since rerouting them moved the
# north strip's wires and cost the axi crossings setup
create_ndr -name wide_signal -width "$wide_net_layers *2"
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_boxes [$inst getBBox]
    }
}
proc crosses_partition {net} {
    set box [$net getTermBBox]
    foreach partition $::partition_boxes {
        if {[$box yMin] <= [$partition yMin] && [$box yMax] >= [$partition yMax]
            && [$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax]} {
            return 1
        }
    }
    return 0
}
set_max_transition $wide_net_slew [current_design]
with_output_to_variable text {report_check_types -max_slew -violators}
set widened {}
foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [lindex $line 4] eq "(VIOLATED)" && [string is double -strict [lindex $line 3]]} {
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $widened [$net getName]]} continue
        if {![crosses_partition $net]} continue
        assign_ndr -ndr wide_signal -net [$net getName]
        dict set widened [$net getName] 1
        lappend rerouted $net
    }
}
puts "eco: [dict size $widened] nets widened for slew"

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
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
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
