set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_FILE)

foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SPEF_FILES) $::env(SDC_FILE)] {
    if {![file readable $file]} {
        error "port_slack: cannot read $file"
    }
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# design of the mode
# flat: the top with the partition's netlist in each u_pipe instance. views: the top's netlist with the
# partition's view. top_view: a wrapper that holds only the top's view, as the chip sees it
set top_netlist [lindex $::env(NETLISTS) 0]
if {$mode eq "top_view"} {
    set file [open $top_netlist]
    set text [read $file]
    close $file
    if {![regexp {module sav_top\s*\(.*?\);(.*?)\n\s*(wire|assign|[A-Za-z0-9_]+ [A-Za-z0-9_\\]+ \()} $text -> head]} {
        error "port_slack: cannot read the ports of $top_netlist"
    }
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z0-9_]+);} $head]
    if {![llength $declarations]} {
        error "port_slack: no port declarations in $top_netlist"
    }
    set names {}
    set body {}
    foreach {line direction range name} $declarations {
        lappend names $name
        append body "  $direction $range$name;\n"
    }
    set wrapper [file rootname $out].wrapper.v
    set file [open $wrapper w]
    puts $file "module sav_chip ([join $names {, }]);"
    puts -nonewline $file $body
    puts $file "  sav_top u_top ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design sav_chip
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier sav_top
}

# parasitics
# the top's first, then the partition's for each u_pipe instance in flat timing
if {$mode ne "top_view"} {
    read_spef [lindex $::env(SPEF_FILES) 0]
    if {$mode eq "flat"} {
        foreach instance [lsort [lmap cell [get_cells u_pipe*] {get_full_name $cell}]] {
            read_spef -path $instance [lindex $::env(SPEF_FILES) 1]
        }
    }
}

# constraints
# in the wrapper the registers are inside the view, so the port budgets are moved by the latency of the
# reference register that the top's own timing counts them from, late for the launch and early for the
# capture of setup, and the reverse for hold
set ::clock_tree_built 1
if {$mode eq "top_view"} {
    set file [open $::env(REFERENCE_FILE)]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3} {
            set reference([lindex $line 0]) [lrange $line 1 2]
        }
    }
    close $file
    foreach clock {clk s_axi_aclk} {
        if {![info exists reference($clock)]} {
            error "port_slack: no reference latency of $clock"
        }
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -shift $clock
    }
    foreach command {set_input_delay set_output_delay} {
        rename $command ::port_slack_$command
        proc $command {args} [string map [list COMMAND $command] {
            set at [lsearch -exact $args -shift]
            if {$at < 0} {
                return [::port_slack_COMMAND {*}$args]
            }
            lassign $::reference([lindex $args $at+1]) late early
            set args [lreplace $args $at $at+1]
            set max [expr {"-max" in $args}]
            set at [expr {[lsearch -exact $args [expr {$max ? "-max" : "-min"}]] + 1}]
            set delay [lindex $args $at]
            if {"COMMAND" eq "set_input_delay"} {
                set delay [expr {$delay + ($max ? $late : $early)}]
            } else {
                set delay [expr {$delay - ($max ? $early : $late)}]
            }
            ::port_slack_COMMAND {*}[lreplace $args $at $at $delay]
        }]
    }
    set file [open $::env(SDC_FILE)]
    set sdc [read $file]
    close $file
    if {![regsub -line {^source /opt/signoff/sdc.tcl$} $sdc {} sdc]} {
        error "port_slack: $::env(SDC_FILE) no longer sources the budget helper"
    }
    eval $sdc
    set_propagated_clock [all_clocks]
} else {
    set sdc_file $::env(SDC_FILE)
    if {$mode eq "flat"} {
        set file [open $sdc_file]
        set sdc [read $file]
        close $file
        if {![regsub -line {^source /opt/signoff/sdc.tcl$} $sdc "&\nsource scripts/top_reference.tcl" sdc]} {
            error "port_slack: $sdc_file no longer sources the budget helper"
        }
        set sdc_file [file rootname $out].sdc
        set file [open $sdc_file w]
        puts -nonewline $file $sdc
        close $file
    }
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set file [open [file rootname $out].reference w]
    foreach clock {clk s_axi_aclk} {
        set options [at_mean_arrival $clock]
        set at [lsearch -exact $options -reference_pin]
        if {$at < 0} {
            error "port_slack: $clock has no reference register"
        }
        with_output_to_variable text {report_arrival -digits 3 [lindex $options $at+1]}
        if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
            error "port_slack: cannot read the arrival at the reference register of $clock"
        }
        puts $file "$clock $late $early"
    }
    close $file
}

# slack of every data port
set file [open $out w]
set count 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    if {[llength [get_property $object clocks]] && [get_property $object direction] eq "input"} continue
    set setup [get_property $object slack_max]
    set hold [get_property $object slack_min]
    puts $file "$port $setup $hold"
    incr count
}
close $file
if {!$count} {
    error "port_slack: no port has a slack"
}
puts "port_slack: $mode $corner, $count ports"

# paths of the ports named for the record
if {[info exists ::env(REPORT_PORTS)]} {
    foreach port $::env(REPORT_PORTS) {
        foreach side {max min} {
            report_checks -through [get_ports $port] -path_delay $side -format full_clock_expanded -digits 1 \
                >> [file rootname $out].paths
        }
    }
}
