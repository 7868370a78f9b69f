set corner $::env(CORNER)
set estimate [expr {$::env(PARASITICS) eq "estimate"}]

foreach file [concat $::env(LIB_FILES) $::env(TOP_NETLIST) $::env(PIPE_NETLIST) $::env(TOP_SPEF) $::env(PIPE_SPEF) \
        $::env(SDC_FILE)] {
    if {![file readable $file]} {
        error "flat_timing: cannot read $file"
    }
}

# libraries of the corner
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# the top with the partition's netlist in each u_pipe instance in place of its abstract
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PIPE_NETLIST)
link_design -hier sav_top

set instances [lsort [lmap instance [get_cells u_pipe*] {get_full_name $instance}]]
if {$instances ne $::env(INSTANCES)} {
    error "flat_timing: partitions [join $instances { }], [join $::env(INSTANCES) { }] expected"
}

# parasitics
read_spef $::env(TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(PIPE_SPEF)
}

# constraints of the mode
# routed levels have their clock trees, so the clocks are propagated, and the constraint helper takes
# the mean arrival at the registers for the port budgets
if {!$estimate} {
    set ::clock_tree_built 1
}
# the port budgets count from the top's own registers, as in the top's timing through the views
set file [open $::env(SDC_FILE)]
set sdc [read $file]
close $file
if {![regsub -line {^source /opt/signoff/sdc.tcl$} $sdc "&\nsource scripts/top_reference.tcl" sdc]} {
    error "flat_timing: $::env(SDC_FILE) no longer sources the budget helper"
}
set sdc_file $::env(REPORT_DIR)/${corner}.sdc
set file [open $sdc_file w]
puts -nonewline $file $sdc
close $file
read_sdc $sdc_file
if {!$estimate} {
    set_propagated_clock [all_clocks]
}

# annotation
# drivers of constant, dangling or untimed nets are let pass, because no extraction needs to write them
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially} $annotation -> unannotated listed partial]} {
    error "flat_timing: cannot read the annotation report"
}
set timed_unannotated {}
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "flat_timing: unannotated driver $name is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    # ideal clocks take no wire delay, so their nets need none before the tree is built
    if {$estimate && [llength [get_property $pin clocks]]} continue
    lappend timed_unannotated $name
}
puts "annotation: $unannotated drivers unannotated, [llength $timed_unannotated] of them timed with loads, $partial in part"
foreach name [lrange $timed_unannotated 0 9] {
    puts "  unannotated: $name"
}
if {[llength $timed_unannotated] > 0 || $partial > 0} {
    error "flat_timing: the parasitics leave [llength $timed_unannotated] timed drivers unannotated and $partial in part"
}

# slack
set results {}
foreach side {max min} check {setup hold} {
    with_output_to_variable worst "report_worst_slack -$side -digits 1"
    with_output_to_variable total "report_tns -$side -digits 1"
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> wns] || ![regexp {(-?[0-9.]+)\s*$} [string trim $total] -> tns]} {
        error "flat_timing: cannot read the $check slack from '$worst' and '$total'"
    }
    lappend results $check $wns $tns
    report_checks -path_delay $side -group_path_count 10 -digits 1 -format full_clock_expanded \
        > $::env(REPORT_DIR)/${corner}_$check.rpt
}

set label [expr {$estimate ? "estimate" : "final"}]
foreach {check wns tns} $results {
    puts [format "flat %s %s %s %s: wns %s ps, tns %s ps" $label $::env(MODE) $corner $check $wns $tns]
}
