set level $::env(LEVEL)
set netlist $::env(NETLIST)
set clocks $::env(CLOCKS)
set budget $::env(BUDGET_S)
set threads $::env(THREADS)
# eqcheck refuses a path through a symbolic link, and build/ is one
set work [exec realpath -m $::env(WORK)]

proc fail {message} {
    puts stderr "equiv $::level: $message"
    exit 1
}

foreach file [concat $::env(RTL_FILES) $::env(LIB_FILES) [list $netlist]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {![file isdirectory $::env(STAGES)]} {
    fail "no synthesis stages in $::env(STAGES)"
}

# synthesis inputs
# a netlist synthesized from other rtl is still proved, but the note tells why it may differ
if {[info exists ::env(SYNTH_SUM)] && [file readable $::env(SYNTH_SUM)]} {
    set changed {}
    set channel [open $::env(SYNTH_SUM)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^([0-9a-f]{64})\s+(\S+)$} $line -> hash file] && $file in $::env(RTL_FILES)} {
            if {[lindex [exec sha256sum $file] 0] ne $hash} {
                lappend changed $file
            }
        }
    }
    close $channel
    if {[llength $changed]} {
        puts "equiv $level: the netlist was synthesized before the last change of [join $changed {, }]"
    }
}

# inputs one folder below the working folder, which eqcheck takes only from there
file delete -force $work
file mkdir $work/in

# reference
# the rtl ties the scan outputs low and the stitched chains drive them, so they leave both designs
set reference [list gatesyn ref --top $level --remove-port scan_out --findings $work/in/findings.txt -o $work/in/ref.v]
foreach lib $::env(LIB_FILES) {
    lappend reference --lib $lib
}
foreach box $::env(BLACKBOXES) {
    lappend reference --blackbox $box
}
if {[catch {exec {*}$reference {*}$::env(RTL_FILES) > $work/ref.log 2>@1}]} {
    fail "the reference was not written, see $work/ref.log"
}
set channel [open $work/in/findings.txt]
set findings [split [string trim [read $channel]] \n]
close $channel
# golden_x stays free, so the netlist has to agree whatever an x of the reference holds, and an x or
# undriven finding can only make the proof fail, never pass
foreach finding $findings {
    if {[regexp {^(x|z|undriven|latch|full_case|parallel_case)\M} $finding]} {
        puts "equiv $level: reference finding: $finding"
    }
}

# netlist copy
# the scan outputs become wires, as they leave the reference, and the tap, fill and decap cells go, because
# they have no pins and no liberty view
set channel [open $netlist]
set text [read $channel]
close $channel
set text [regsub -all {(?n)^(\s*)output(\s+(\[\d+:\d+\]\s*)?scan_out\s*;)} $text {\1wire\2}]
set text [regsub {(module\s+\S+\s*\([^)]*?)\s*\mscan_out\s*,} $text {\1}]
set text [regsub {(module\s+\S+\s*\([^)]*?),\s*scan_out\s*\)} $text {\1)}]
set text [regsub -all {(?n)^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;} $text {}]
set text [regsub -all {(?n)^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*;} $text {}]
if {[regexp {\mscan_out\M\s*[,);]} [lindex [regexp -inline {module\s+\S+\s*\([^)]*\)} $text] 0]]} {
    fail "scan_out is still a port of the netlist copy"
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel
file copy $::env(STAGES) $work/in/stages

# job
set quoted [lmap lib $::env(LIB_FILES) {string cat ' $lib '}]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join [lmap clock $clocks {string cat ' $clock '}] {, }]\]"
# scan is held off, as in mode func
puts $job "constants: {scan_en: 0, test_mode: 0}"
# with two clocks the pulse rule has to go, so glitches and crossings between them are left unchecked
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
close $job

# proof
set start [clock milliseconds]
set status 0
cd $work
if {[catch {exec {*}$::env(EQUIV) --config job.yaml > run.log 2>@1} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 5}]
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set verdicts {0 equivalent 1 {not equivalent} 2 {no answer} 3 {netlist refused} 4 {job, library or reference refused} 5 {could not run}}
set verdict [expr {[dict exists $verdicts $status] ? [dict get $verdicts $status] : "exit $status"}]
puts [format "equiv %s: %s (exit %d) in %.0f s on %s" $level $verdict $status $seconds $netlist]
if {$status != 0} {
    foreach line [split [exec tail -n 12 run.log] \n] {
        puts "  $line"
    }
    exit 1
}
foreach line [split [exec cat run.log] \n] {
    if {[regexp {Verdict: (.*)$} $line -> text]} {
        puts "  $text"
    }
}
