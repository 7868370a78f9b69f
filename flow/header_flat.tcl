source $::env(SETTINGS)

# header inputs in flat timing
# the top's routed netlist with the partition's in each u_pipe instance and both levels' routed
# parasitics at SS and FF, read as flat timing reads them. since r14 the views hold the partition's own
# variation and read the header inputs within 1 ps of flat timing, but this stage stays: an hdr_valid
# input has only about 9 ps between its setup into the update error flag and its hold into a lane's
# occupied flag, less than the eco's flavor estimate can settle. the cause is inside the partition: its
# hold repair puts the delay that the short hdr_slot paths need on the D nets of those flags, which every
# hdr_valid path shares, 85 ps at the slow corner on the error flag (r15). each header input
# under the margin has its chain of top cells, from the port to the partition's pin, tried cell by cell
# in each flavor; the flavors that leave the shorter of setup and hold longest are kept where they
# lengthen it. only the chain's own port times through those cells, so no other path changes
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $::env(TOP_NETLIST) $::env(PIPE_NETLIST) \
        $::env(TOP_SPEF_STEM).slow.spef $::env(TOP_SPEF_STEM).fast.spef $::env(PIPE_SPEF_STEM).slow.spef \
        $::env(PIPE_SPEF_STEM).fast.spef $::env(SDC_FILE)] {
    if {![file readable $file]} {
        error "header: cannot read $file"
    }
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PIPE_NETLIST)
link_design -hier sav_top
set partitions [get_cells u_pipe*]
if {[llength $partitions] != 4} {
    error "header: [llength $partitions] partitions, 4 expected"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SPEF_STEM).$corner.spef
    foreach partition $partitions {
        read_spef -corner $corner -path [get_full_name $partition] $::env(PIPE_SPEF_STEM).$corner.spef
    }
}
set ::clock_tree_built 1

# port budgets
# sign-off times one corner at a time, so each corner's budgets count from the top's own register
# nearest that corner's mean arrival. with both corners in one session the helper takes one register
# for both, which read hdr_valid[6] 12 ps off sign-off's hold in r17. the header inputs therefore take
# the slow corner's reference for setup and the fast corner's for hold, as flat timing does
proc corner_reference {clock corner} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} {
        error "header: no register of $clock has an arrival at $corner"
    }
    set pins [dict get $sinks $corner]
    set mean [::clock_arrival::mean $pins]
    set best ""
    set best_gap 1e9
    foreach pin [lsort [dict keys $pins]] {
        set gap [expr {abs([dict get $pins $pin] - $mean)}]
        if {$gap < $best_gap} {
            set best $pin
            set best_gap $gap
        }
    }
    list -clock $clock -reference_pin $best
}

set file [open $::env(SDC_FILE)]
set sdc [read $file]
close $file
set edits [regsub -line {^source /opt/signoff/sdc.tcl$} $sdc "&\nsource scripts/top_reference.tcl" sdc]
incr edits [regsub -line {^(set_input_delay )\{\*\}\$core( -max \S+ \[get_ports \{hdr_valid)} $sdc \
    {\1{*}[corner_reference clk slow]\2} sdc]
incr edits [regsub -line {^(set_input_delay )\{\*\}\$core( -min \S+ \[get_ports \{hdr_valid)} $sdc \
    {\1{*}[corner_reference clk fast]\2} sdc]
if {$edits != 3} {
    error "header: $::env(SDC_FILE) no longer has the budget helper and the header input delays in the expected form"
}
set sdc_file $::env(RESULT_DIR)/eco/header.sdc
set file [open $sdc_file w]
puts -nonewline $file $sdc
close $file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# setup and hold of one input, each the worse of both corners
proc port_window {port} {
    set slacks {}
    foreach side {max min} {
        set worst {}
        foreach corner {slow fast} {
            set paths [find_timing_paths -from $port -path_delay $side -corner $corner]
            if {![llength $paths]} {
                error "header: no $side path from [get_full_name $port] at $corner"
            }
            lappend worst [get_property [lindex $paths 0] slack]
        }
        lappend slacks [tcl::mathfunc::min {*}$worst]
    }
    return $slacks
}

# the top's single-load buffers, inverters and delay cells from the port to the partition's pin
proc port_chain {port} {
    set chain {}
    set net [get_nets -of_objects $port]
    while {[llength $chain] < 8} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} break
        set cell [get_cells -of_objects [lindex $loads 0]]
        set name [get_full_name $cell]
        if {[string match u_pipe* $name]} break
        if {![regexp {^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} break
        lappend chain $name
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    return $chain
}

proc flavor_of {cell} {
    regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [get_property [get_cells $cell] ref_name] -> stem flavor
    list $stem $flavor
}

proc set_flavor {cell flavor} {
    lassign [flavor_of $cell] stem
    set lib_cell [get_lib_cells -quiet */$stem$flavor]
    if {![llength $lib_cell]} {
        error "header: no cell $stem$flavor"
    }
    replace_cell [get_cells $cell] [lindex $lib_cell 0]
}

# every choice of flavors over the chain, by the figures of single swaps
proc best_choice {chain setup hold deltas} {
    set choices {{}}
    foreach cell $chain {
        set next {}
        foreach choice $choices {
            foreach flavor {L R SL} {
                lappend next [concat $choice [list $flavor]]
            }
        }
        set choices $next
    }
    set best {}
    set best_low -1e9
    foreach choice $choices {
        set s $setup
        set h $hold
        foreach cell $chain flavor $choice {
            lassign [dict get $deltas $cell $flavor] ds dh
            set s [expr {$s + $ds}]
            set h [expr {$h + $dh}]
        }
        if {min($s, $h) > $best_low} {
            set best_low [expr {min($s, $h)}]
            set best $choice
        }
    }
    list $best $best_low
}

set ports [get_ports $header_ports]
set low {}
set worst_setup 1e9
set worst_hold 1e9
foreach port $ports {
    lassign [port_window $port] setup hold
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    if {min($setup, $hold) < $header_margin} {
        lappend low [list $port $setup $hold]
    }
}
puts [format "header: %d inputs, worst setup %.1f ps and hold %.1f ps in flat timing, %d under %.1f ps" \
    [llength $ports] $worst_setup $worst_hold [llength $low] $header_margin]

set swaps {}
foreach entry $low {
    lassign $entry port setup hold
    set name [get_full_name $port]
    set chain [lrange [port_chain $port] 0 5]
    if {![llength $chain]} {
        puts "header: $name has no chain of top cells"
        continue
    }
    set deltas {}
    foreach cell $chain {
        set own [lindex [flavor_of $cell] 1]
        foreach flavor {L R SL} {
            if {$flavor eq $own} {
                dict set deltas $cell $flavor {0 0}
                continue
            }
            set_flavor $cell $flavor
            lassign [port_window $port] s h
            dict set deltas $cell $flavor [list [expr {$s - $setup}] [expr {$h - $hold}]]
            set_flavor $cell $own
        }
    }
    lassign [best_choice $chain $setup $hold $deltas] choice predicted
    if {$predicted <= min($setup, $hold)} {
        puts [format "header: %s kept, setup %.1f ps and hold %.1f ps, %d cells" $name $setup $hold [llength $chain]]
        continue
    }
    set own_flavors [lmap cell $chain {lindex [flavor_of $cell] 1}]
    foreach cell $chain flavor $choice {
        set_flavor $cell $flavor
    }
    lassign [port_window $port] s h
    if {min($s, $h) <= min($setup, $hold)} {
        foreach cell $chain flavor $own_flavors {
            set_flavor $cell $flavor
        }
        puts [format "header: %s taken back, setup %.1f and hold %.1f ps against %.1f and %.1f" $name $s $h $setup $hold]
        continue
    }
    foreach cell $chain flavor $choice own $own_flavors {
        if {$flavor ne $own} {
            lappend swaps [list $cell [get_property [get_cells $cell] ref_name]]
        }
    }
    puts [format "header: %s %s to %s, setup %.1f to %.1f ps and hold %.1f to %.1f ps" \
        $name [join $own_flavors /] [join $choice /] $setup $s $hold $h]
}

set worst_setup 1e9
set worst_hold 1e9
foreach port $ports {
    lassign [port_window $port] setup hold
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
}
puts [format "header: %d cells of another flavor, worst setup %.1f ps and hold %.1f ps in flat timing" \
    [llength $swaps] $worst_setup $worst_hold]

set file [open $::env(SWAP_FILE) w]
foreach swap $swaps {
    puts $file [join $swap " "]
}
close $file
