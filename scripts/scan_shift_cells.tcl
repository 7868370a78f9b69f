# the kit models only the RVT cells, so the LVT and SLVT cells of the netlists get a module of the same
# function that instantiates the RVT model in place
lassign $argv output
set models [lrange $argv 1 end]
if {![llength $models]} {
    puts stderr "scan_shift_cells: no cell models given"
    exit 1
}

set count 0
set text "`timescale 1ns/10ps\n"
foreach model $models {
    set channel [open $model]
    set source [read $channel]
    close $channel
    foreach cell [split [string map {endmodule \x01} $source] \x01] {
        # fill, tap and decap cells have no pins
        if {[regexp {module\s+(\w+_ASAP7_75t_)R\s*;} $cell whole name]} {
            foreach vt {L SL} {
                append text "module $name$vt;\nendmodule\n"
                incr count
            }
            continue
        }
        if {![regexp {module\s+(\w+_ASAP7_75t_)R\s*\(([^)]*)\)\s*;(.*)$} $cell whole name ports body]} continue
        set pins [regsub -all {\s} $ports {}]
        set declarations {}
        foreach {line direction list} [regexp -all -inline {(?n)^\s*(input|output)\s+([^;]+);} $body] {
            lappend declarations "$direction [string trim $list];"
        }
        set connections [join [lmap pin [split $pins ,] {string cat ".$pin" "($pin)"}] ", "]
        foreach vt {L SL} {
            append text "module $name$vt ([join [split $pins ,] {, }]);\n"
            foreach declaration $declarations {
                append text "  $declaration\n"
            }
            append text "  ${name}R model ($connections);\n"
            append text "endmodule\n"
            incr count
        }
    }
}
if {$count == 0} {
    puts stderr "scan_shift_cells: no RVT cell found in [join $models { }]"
    exit 1
}

file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "scan_shift_cells: $count modules for LVT and SLVT cells"
