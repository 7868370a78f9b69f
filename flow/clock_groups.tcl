# clock groups
# a group is the set of registers behind one clock gate, or the registers that one net of a tree drives
# without a gate between. the tree builder balances neither against the other, so each group is delayed
# where its clock enters it until its mean arrival at the slow corner meets a goal

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc slow_clock_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# chains
# below a gate or a tree net with few sinks the tree builder strings buffers with one load each, about
# 20 ps a stage, which left the channel stages of u_pipe0 and u_pipe1 up to 124 ps behind the mean. a
# buffer whose input net has no other load and whose driver is another tree buffer is taken out
proc collapse_clock_chains {} {
    set block [ord::get_db_block]
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf* [$inst getName]]} continue
            set input [$inst findITerm A]
            set output [$inst findITerm Y]
            if {$input eq "NULL" || $output eq "NULL"} continue
            set net [$input getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            set driver [clock_driver $net]
            if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
            set loads [$output getNet]
            foreach iterm [$loads getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $loads
            incr removed
            set changed 1
            break
        }
    }
    puts "clock groups: $removed single-load tree buffers taken out"
    return $removed
}

# groups of a clock: key {gate NAME} or {net NAME}, value the registers' clock pins
proc clock_groups {clock} {
    set block [ord::get_db_block]
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        set key [list net [$net getName]]
        set walk $net
        for {set level 0} {$level < 40} {incr level} {
            set driver [clock_driver $walk]
            if {$driver eq ""} break
            set head [$driver getInst]
            if {[string match ICG* [[$head getMaster] getName]]} {
                set key [list gate [$head getName]]
                break
            }
            set input [$head findITerm A]
            if {$input eq "NULL"} break
            set walk [$input getNet]
        }
        dict lappend groups $key $pin
    }
    if {![info exists ::clock_group_span]} {
        return $groups
    }
    set placed {}
    dict for {key pins} $groups {
        lassign $key kind name
        if {$kind eq "gate"} {
            dict set placed $key $pins
            continue
        }
        set parts [split_by_place $pins $::clock_group_span]
        if {[llength $parts] == 1} {
            dict set placed $key $pins
            continue
        }
        set index 0
        foreach part $parts {
            dict set placed [list net "$name part [incr index]"] $part
        }
    }
    return $placed
}

proc pin_place {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc pins_center {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_place $pin] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# place split
# one buffer drives a net's group from the middle of its registers. a group taller or wider than the span
# is cut at its widest gap along its longer side, since the west margin's status registers stack over
# 108 um and their pad's net read 72 ps of slew at TT
proc split_by_place {pins span} {
    if {[llength $pins] < 2} {
        return [list $pins]
    }
    set places [lmap pin $pins {list $pin {*}[pin_place $pin]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
        return [list $pins]
    }
    set axis [expr {$width > $height ? 1 : 2}]
    set places [lsort -real -index $axis $places]
    set cut 1
    set gap -1.0
    for {set i 1} {$i < [llength $places]} {incr i} {
        set step [expr {[lindex $places $i $axis] - [lindex $places [expr {$i - 1}] $axis]}]
        if {$step > $gap} {
            set gap $step
            set cut $i
        }
    }
    set first [lmap place [lrange $places 0 [expr {$cut - 1}]] {lindex $place 0}]
    set second [lmap place [lrange $places $cut end] {lindex $place 0}]
    concat [split_by_place $first $span] [split_by_place $second $span]
}

proc group_mean {pins clock} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set time [slow_clock_arrival $pin $clock]
        if {$time ne ""} {
            set total [expr {$total + $time}]
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    expr {$total / $count}
}

# pads a group until its mean meets the goal: a gate's group ahead of the gate's clock pin, a net's group
# first by a strong buffer ahead of its registers and then by small buffers ahead of that one
proc balance_clock_groups {clock goal tolerance estimate} {
    set block [ord::get_db_block]
    set added 0
    set late 0
    dict for {key pins} [clock_groups $clock] {
        lassign $key kind name
        eval $estimate
        set start [group_mean $pins $clock]
        if {$start eq ""} {
            error "clock groups: no arrival in group $name of $clock"
        }
        if {$start > $goal + $tolerance} {
            incr late
            puts [format "clock groups: %s %s at %.1f ps, %.1f ps behind the goal" $kind $name $start [expr {$start - $goal}]]
            continue
        }
        set now $start
        set count 0
        set step 0.0
        if {$kind eq "gate"} {
            set entry [list [get_pins $name/CLK]]
            lassign [[$block findInst $name] getLocation] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        } else {
            set entry [lmap pin $pins {get_pins [get_full_name $pin]}]
            set location [pins_center $pins]
        }
        while {$goal - $now > max($tolerance, $step / 2) && $count < 20} {
            set cell $::clock_pad_buffer
            if {$kind eq "net" && $count == 0 && [llength $entry] > 1} {
                set cell $::clock_group_buffer
            }
            set index [incr ::clock_group_pads]
            set first [get_full_name [lindex $entry 0]]
            insert_buffer -buffer_cell $cell -load_pins $entry -location $location \
                -buffer_name clock_group_pad_$index -net_name clock_group_pad_net_$index
            # the new buffer drives the first pin of the entry now, whatever number its name got
            set pad [[clock_driver [[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet]] getInst]
            set entry [list [get_pins [$pad getName]/A]]
            incr count
            eval $estimate
            set now [group_mean $pins $clock]
            set step [expr {($now - $start) / $count}]
        }
        incr added $count
        if {$count} {
            puts [format "clock groups: %s %s from %.1f to %.1f ps with %d buffers" $kind $name $start $now $count]
        }
    }
    puts [format "clock groups: %s to %.1f ps, %d buffers added, %d groups behind the goal" $clock $goal $added $late]
    return $added
}

# pads a whole tree at its port, ahead of every load of the port's net, until the mean of its registers
# meets the goal, so that its groups keep their balance among themselves
proc pad_clock_port {clock goal tolerance} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set arrivals {}
    dict for {key pins} [clock_groups $clock] {
        lappend arrivals {*}$pins
    }
    set start [group_mean $arrivals $clock]
    if {$start eq ""} {
        error "clock groups: no register of $clock has an arrival"
    }
    set now $start
    set count 0
    set step 0.0
    while {$goal - $now > max($tolerance, $step / 2) && $count < 20} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set anchor [[lindex [$net getITerms] 0] getInst]
        lassign [$anchor getLocation] x y
        set index [incr ::clock_group_pads]
        insert_buffer -buffer_cell $::clock_pad_buffer -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_group_pad_$index -net_name clock_group_pad_net_$index
        incr count
        set now [group_mean $arrivals $clock]
        set step [expr {($now - $start) / $count}]
    }
    puts [format "clock groups: %s at its port from %.1f to %.1f ps with %d buffers, goal %.1f ps" $clock $start $now $count $goal]
    return $count
}
