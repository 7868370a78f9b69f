lassign $argv top chain_count table
set netlists {}
set models {}
set list netlists
foreach word [lrange $argv 3 end] {
    if {$word eq "--models"} {
        set list models
        continue
    }
    lappend $list $word
}

proc fail {message} {
    puts stderr "scan_shift_trace: $message"
    exit 1
}

proc read_text {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# outputs of the kit cells
set cell_outputs {}
foreach model $models {
    foreach cell [split [string map {endmodule \x01} [read_text $model]] \x01] {
        if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*\(} $cell whole base]} continue
        set outputs {}
        foreach {line list} [regexp -all -inline {(?n)^\s*output\s+([^;]+);} $cell] {
            lappend outputs {*}[split [regsub -all {\s} $list {}] ,]
        }
        foreach vt {R L SL} {
            dict set cell_outputs ${base}_ASAP7_75t_$vt $outputs
        }
    }
}
if {![dict size $cell_outputs]} {
    fail "no cell models"
}

# netlist reading
# names are kept without the escape, so "\a.b[3] " and a bit of bus "a.b" written as "\a.b [3]" both
# read as a.b[3], which is what the writer means by either form
proc net_bits {module expression} {
    global widths
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set bits {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend bits {*}[net_bits $module $part]
        }
        return $bits
    }
    if {[regexp {^\d+'[bB]([01xXzZ]+)$} $expression -> digits]} {
        return [lrepeat [string length $digits] constant]
    }
    set name [regsub -all {\s} [string trimleft $expression \\] {}]
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
        return [lmap i [bit_range $high $low] {string cat $base "\[$i\]"}]
    }
    if {[dict exists $widths $module $name]} {
        lassign [dict get $widths $module $name] high low
        return [lmap i [bit_range $high $low] {string cat $name "\[$i\]"}]
    }
    return [list $name]
}

proc bit_range {high low} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set i $high} {$i != $low + $step} {incr i $step} {
        lappend bits $i
    }
    return $bits
}

set widths {}
set modules {}
foreach netlist $netlists {
    foreach chunk [split [string map {endmodule \x01} [read_text $netlist]] \x01] {
        if {![regexp {module\s+(\S+)\s*\(} $chunk whole module]} continue
        set statements [lrange [split $chunk \;] 1 end]
        foreach statement $statements {
            if {[regexp {^\s*(input|output|inout|wire)\s+\[(\d+):(\d+)\]\s*(.*)$} $statement -> kind high low names]} {
                foreach name [split $names ,] {
                    dict set widths $module [regsub -all {[\s\\]} $name {}] [list $high $low]
                }
            }
        }
        set instances {}
        set sinks {}
        set ports {}
        foreach statement $statements {
            set statement [string trim $statement]
            if {$statement eq ""} continue
            if {[regexp {^(input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(.*)$} $statement -> kind names]} {
                foreach name [split $names ,] {
                    foreach bit [net_bits $module $name] {
                        dict set ports $bit $kind
                    }
                }
                continue
            }
            if {[regexp {^wire\s} $statement]} continue
            if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
                foreach target [net_bits $module $left] source [net_bits $module $right] {
                    dict lappend sinks $source [list = $target]
                }
                continue
            }
            if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> type name body]} {
                fail "$netlist: cannot read the statement '[string range $statement 0 80]'"
            }
            set name [string trimleft $name \\]
            set connections {}
            foreach {whole pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                set bits [net_bits $module $expression]
                if {[llength $bits] == 1} {
                    dict set connections $pin [lindex $bits 0]
                } else {
                    set index [llength $bits]
                    foreach bit $bits {
                        dict set connections "$pin\[[incr index -1]\]" $bit
                    }
                }
            }
            dict set instances $name [list $type $connections]
            set outputs [expr {[dict exists $cell_outputs $type] ? [dict get $cell_outputs $type] : {}}]
            dict for {pin net} $connections {
                if {[regsub {\[\d+\]$} $pin {}] in $outputs} continue
                dict lappend sinks $net [list $name $pin]
            }
        }
        dict set modules $module [dict create instances $instances sinks $sinks ports $ports]
    }
}
if {![dict exists $modules $top]} {
    fail "module $top is in none of [join $netlists { }]"
}

# chain tracing
# from a net, buffers, inverters and assignments are followed to the one place where the chain goes on:
# a scan input, the scan input of a partition or a scan output of the level
proc next_stop {module net} {
    global modules
    set sinks [dict get $modules $module sinks]
    set ports [dict get $modules $module ports]
    set instances [dict get $modules $module instances]
    set stops {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[dict exists $ports $net] && [dict get $ports $net] eq "output" && [string match {scan_out\[*\]} $net]} {
            lappend stops [list port $net $parity]
        }
        if {![dict exists $sinks $net]} continue
        foreach sink [dict get $sinks $net] {
            lassign $sink instance pin
            if {$instance eq "="} {
                lappend queue [list $pin $parity]
                continue
            }
            lassign [dict get $instances $instance] type connections
            if {[string match SDF* $type] && $pin eq "SI"} {
                lappend stops [list flop $instance $parity]
            } elseif {[dict exists $modules $type] && [string match {scan_in\[*\]} $pin]} {
                lappend stops [list partition [list $instance $type $pin] $parity]
            } elseif {[string match scan_out_gate_* $instance] && $pin in {A B} && [dict exists $connections Y]} {
                # repair may swap the gate's two inputs, so the chain can arrive on either
                lappend queue [list [dict get $connections Y] $parity]
            } elseif {[regexp {^(BUF|INV)} $type] && $pin eq "A" && [dict exists $connections Y]} {
                lappend queue [list [dict get $connections Y] [expr {$parity ^ [string match INV* $type]}]]
            }
        }
    }
    return $stops
}

proc trace_chain {module chain} {
    global modules traced
    if {[dict exists $traced $module $chain]} {
        return [dict get $traced $module $chain]
    }
    set instances [dict get $modules $module instances]
    set net "scan_in\[$chain\]"
    set length 0
    set parity 0
    set flops {}
    while 1 {
        set stops [next_stop $module $net]
        if {[llength $stops] != 1} {
            fail "$module chain $chain: [llength $stops] continuations after $length flops from net $net ([join [lmap stop $stops {lindex $stop 1}] {, }])"
        }
        lassign [lindex $stops 0] kind place through
        set parity [expr {$parity ^ $through}]
        if {$kind eq "port"} {
            if {$place ne "scan_out\[$chain\]"} {
                fail "$module chain $chain ends at $place"
            }
            break
        }
        if {$kind eq "flop"} {
            if {[dict exists $flops $place]} {
                fail "$module chain $chain passes $place twice"
            }
            dict set flops $place 1
            incr length
            set parity [expr {!$parity}]
            set net [dict get [lindex [dict get $instances $place] 1] QN]
            continue
        }
        lassign $place instance type pin
        regexp {\[(\d+)\]} $pin -> inner
        lassign [trace_chain $type $inner] inner_length inner_parity
        incr length $inner_length
        set parity [expr {$parity ^ $inner_parity}]
        set connections [lindex [dict get $instances $instance] 1]
        if {![dict exists $connections "scan_out\[$inner\]"]} {
            fail "$module: scan_out\[$inner\] of $instance is unconnected"
        }
        set net [dict get $connections "scan_out\[$inner\]"]
    }
    dict set traced $module $chain [list $length $parity]
    return [list $length $parity]
}

proc scan_flops {module} {
    global modules
    set count 0
    dict for {name instance} [dict get $modules $module instances] {
        set type [lindex $instance 0]
        if {[string match SDF* $type]} {
            incr count
        } elseif {[dict exists $modules $type]} {
            incr count [scan_flops $type]
        }
    }
    return $count
}

set traced {}
set words {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $top $chain] length parity
    incr total $length
    lappend words [format %08x [expr {($parity << 31) | $length}]]
    puts [format "chain %2d: %5d flops, %s" $chain $length [expr {$parity ? "inverted" : "not inverted"}]]
}
set flops [scan_flops $top]
puts "$top: $chain_count chains, $total of $flops scan flops on them"

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $words \n]
close $channel
if {$total != $flops} {
    fail "[expr {$flops - $total}] scan flops of $top are on no chain"
}
