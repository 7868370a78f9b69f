lassign $argv netlist folder
set channel [open $netlist]
set text [read $channel]
close $channel

proc write_copy {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# scan enable tied off at the hundredth scan flop
set flops [regexp -all -inline -indices {SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SE\([^)]*\)} $text]
if {[llength $flops] < 100} {
    error "scan_shift_faults: $netlist has [llength $flops] scan flops"
}
lassign [lindex $flops 99] first last
set flop [string range $text $first $last]
write_copy $folder/enable_tied.v [string replace $text $first $last [regsub {\.SE\([^)]*\)$} $flop {.SE(1'b0)}]]

# scan input of the two hundredth scan flop tied low
set flops [regexp -all -inline -indices {SDFHx\d_ASAP7_75t_\w+ [^;]*?\.SI\([^)]*\)} $text]
lassign [lindex $flops 199] first last
set flop [string range $text $first $last]
write_copy $folder/chain_cut.v [string replace $text $first $last [regsub {\.SI\([^)]*\)$} $flop {.SI(1'b0)}]]
