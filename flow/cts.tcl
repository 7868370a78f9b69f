source $::env(SETTINGS)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# srams off the tree
# the tree builder would give the srams a tree of their own, far earlier than the registers, so their
# clock pins wait outside it and are joined to the register tree once it stands
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    foreach name [dict get $sram_clock_pins $master] {
        set pin [$inst findITerm $name]
        lappend sram_clocks [list $inst $pin [$pin getNet]]
        $pin disconnect
    }
}
puts "clock tree: [llength $sram_clocks] sram clock pins set aside"

# registers that each clock net reaches directly, among which an sram finds its tap later
set direct {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend direct [[$clock_pin getNet] getName] $inst
}

# partition trunk
set tree_nets {}
if {[info exists trunk_buffer]} {
    source flow/trunk.tcl
    # with nets named, the tree builder buffers a net behind a clock gate only if it is named too
    set gated {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gated [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    set tree_nets [list -clk_nets [concat [lmap net $local_nets {$net getName}] \
        [lmap port [lrange $clock_ports 1 end] {[[$block findBTerm $port] getNet] getName}] $gated]]
}

# tree
if {![info exists clock_tree_options]} {
    set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters -max_skew $clock_max_skew \
    -max_slew $clock_max_slew {*}$tree_nets {*}$clock_tree_options

# srams on the register tree
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_taps 0
foreach sram $sram_clocks {
    lassign $sram inst pin original
    lassign [centre_of $pin] x y
    set best ""
    foreach flop [dict get $direct [$original getName]] {
        set clock_pin [$flop findITerm CLK]
        lassign [centre_of $clock_pin] fx fy
        set net [$clock_pin getNet]
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        # only a net behind plain tree buffers, never behind a clock gate
        set tap $net
        for {set level 0} {$level < $sram_clock_lead} {incr level} {
            set driver [driver_of $tap]
            if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
                set tap ""
                break
            }
            set tap [[[$driver getInst] findITerm A] getNet]
        }
        if {$tap ne ""} {
            set best [list $distance $tap]
        }
    }
    if {$best eq ""} {
        error "clock tree: no register tree net near [$inst getName]"
    }

    # a clock pin of an sram loads its net as much as fifty registers, so each gets a buffer of its own
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clock_macro_buffer_[incr macro_taps]]
    set box [$inst getBBox]
    set outward [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
    $buffer setLocation [expr {$x + $outward * [ord::microns_to_dbu [expr {$macro_halo + 0.5}]]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $best 1]
    set net [odb::dbNet_create $block clock_macro_$macro_taps]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
}

# clock balance
# a clock whose registers share paths with another clock's gets a chain of buffers at its root until its
# registers' mean arrival at the slow corner meets the other clock's
proc mean_arrival {clock {region ""}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        if {$region ne "" && [root_of [[$inst findITerm CLK] getNet]] ne $region} continue
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            set total [expr {$total + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "clock balance: no register of $clock has an arrival"
    }
    expr {$total / $count}
}

# the clock net at the head of the tree that drives a net
proc root_of {net} {
    while {[set driver [driver_of $net]] ne "" && [string match clock_local_* [$net getName]] == 0} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [$net getName]
}

# the chain goes in behind the head, a clock port or the output of a trunk buffer, and ahead of every load
# the pads stand in a row beside the head, turning back at the core's edge
proc pad_root {head count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_pad_buffer]
    lassign [centre_of $head] x y
    set core [$block getCoreArea]
    set spacing [ord::microns_to_dbu $::clock_pad_spacing]
    for {set step 0} {$step < $count} {incr step} {
        set net [$head getNet]
        set index [incr ::pad_buffers]
        set buffer [odb::dbInst_create $block $master clock_pad_buffer_$index]
        if {![info exists ::pad_place($head)]} {
            set ::pad_place($head) [list $x $y -1]
        }
        lassign $::pad_place($head) px py direction
        set px [expr {$px + $direction * $spacing}]
        if {$px < [$core xMin] + $spacing || $px > [$core xMax] - $spacing} {
            set direction [expr {-$direction}]
            set px [expr {$px + 2 * $direction * $spacing}]
            set py [expr {$py + [ord::microns_to_dbu 1.08]}]
        }
        set ::pad_place($head) [list $px $py $direction]
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        set padded [odb::dbNet_create $block clock_pad_$index]
        $padded setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm connect $padded
            }
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded
    }
}

proc balance {clock head goal {region ""}} {
    estimate_parasitics -placement
    set start [mean_arrival $clock $region]
    set now $start
    set added 0
    set step 0.0
    while {$now < $goal - $step / 2 && $added < 200} {
        set count [expr {$added ? max(1, int(0.6 * ($goal - $now) / $step)) : 1}]
        pad_root $head $count
        incr added $count
        estimate_parasitics -placement
        set now [mean_arrival $clock $region]
        set step [expr {($now - $start) / $added}]
    }
    puts [format "clock balance: %s %s from %.1f to %.1f ps with %d buffers, aiming at %.1f ps" $clock $region $start \
        $now $added $goal]
}

set pad_buffers 0

# the top's own registers meet the partitions' registers, whose latency is the trunk's to the clk pin
# and the mean of the partition's own, which its slow view's latency file gives. balanced to the latest
# register of the partition, the top's mean stood 20 ps behind the mean of the whole design at the slow
# corner, so that port budgets read from the top alone were optimistic against flat timing
if {[info exists partition_balance]} {
    set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *${partition_master}_slow.lib]
    set latency [file rootname $view].latency
    if {[catch {open $latency} file]} {
        error "clock balance: cannot read $latency"
    }
    set text [read $file]
    close $file
    if {![regexp {mean_register_latency ([0-9.]+)} $text -> inside]} {
        error "clock balance: no mean register latency in $latency"
    }
    estimate_parasitics -placement
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]}
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
            error "clock balance: no arrival at [[$pin getInst] getName]"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    set partition_goal [expr {$total / [llength $pins] + $inside}]
    puts [format "clock balance: partition clk pins at %.1f ps, %.1f ps inside" [expr {$total / [llength $pins]}] $inside]
}

# groups
# every gate's group and every net's directly clocked registers are padded to the partitions' mean, after
# the chains of single buffers are taken out, and the axi tree first at its root to the same goal
if {[info exists partition_balance]} {
    source flow/clock_groups.tcl
    set clock_group_pads 0
    collapse_clock_chains
    set estimate {estimate_parasitics -placement}
    balance_clock_groups $partition_balance $partition_goal $clock_group_tolerance $estimate
    if {[info exists clock_balance]} {
        lassign $clock_balance late reference
        balance $late [$block findBTerm $late] [expr {$partition_goal - $clock_group_tolerance}]
        balance_clock_groups $late $partition_goal $clock_group_tolerance $estimate
    }
} elseif {[info exists clock_balance]} {
    lassign $clock_balance late reference
    balance $late [$block findBTerm $late] [mean_arrival $reference]
}

# port registers
# the registers that drive output ports of clk hang on the local tree ahead of its mean, and the port
# budgets count from that mean, so each gets pad buffers ahead of its own clock pin until it is near it
proc register_arrival {pin} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "clock balance: no clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

if {[info exists port_registers]} {
    estimate_parasitics -placement
    set goal [mean_arrival clk]
    set port_clock_pins {}
    foreach start [get_fanin -to [get_ports $port_registers] -startpoints_only] {
        if {[string match */CLK [get_full_name $start]]} {
            lappend port_clock_pins $start
        }
    }
    if {![llength $port_clock_pins]} {
        error "clock balance: no registers drive $port_registers"
    }
    set port_pads 0
    foreach pin $port_clock_pins {
        set name [get_full_name $pin]
        set start [register_arrival $pin]
        set now $start
        set step 0.0
        set added 0
        while {$goal - $now > max($port_skew_tolerance, $step / 2) && $added < 20} {
            lassign [[$block findInst [file dirname $name]] getLocation] x y
            insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins $name] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_port_pad_[incr port_pads] -net_name clock_port_pad_net_$port_pads
            incr added
            estimate_parasitics -placement
            set now [register_arrival [get_pins $name]]
            set step [expr {($now - $start) / $added}]
        }
        puts [format "clock balance: %s from %.1f to %.1f ps with %d buffers, goal %.1f ps" $name $start $now $added $goal]
    }
}

# timing behind the tree
# the port budgets count from the tree's mean arrival, so the constraints are read again now that it stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# a top whose groups are balanced again on global routes repairs hold only there
if {![info exists partition_balance]} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

write_db $::env(RESULT_DIR)/6_cts.odb
write_def $::env(RESULT_DIR)/6_cts.def
write_verilog $::env(RESULT_DIR)/6_cts.v
