lassign $argv spef output
set channel [open $spef]
set text [read $channel]
close $channel

# every second net of the partition's parasitics left out, which the annotation count must see
set sections [split [string map {"\n*D_NET " "\n\x01*D_NET "} $text] \x01]
set kept [list [lindex $sections 0]]
set index 0
foreach section [lrange $sections 1 end] {
    if {[incr index] % 2} {
        lappend kept $section
    }
}
set channel [open $output w]
puts -nonewline $channel [join $kept {}]
close $channel
puts "flat_timing_faults: [expr {$index - [llength $kept] + 1}] of $index nets left out of $output"
