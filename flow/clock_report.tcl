source $::env(SETTINGS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set corner $::env(CORNER)
set block [ord::get_db_block]

# arrival of a clock pin, midway between its early and late edge
proc arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# insertion and skew
# registers and srams apart, since the srams take their clock ahead of the registers on purpose
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set registers {}
    set macros {}
    set slew 0.0
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set time [arrival $pin $clock]
        if {$time eq ""} {
            incr unclocked
            continue
        }
        if {[[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            lappend macros $time
            continue
        }
        lappend registers $time
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {![llength $registers] || $unclocked} {
        error "clock report: $unclocked clock pins of $clock have no rising arrival"
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %s %s: registers %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, clock pin slew at most %.1f ps" \
        $clock $corner [llength $registers] [lindex $registers 0] [lindex $registers end] $mean \
        [expr {[lindex $registers end] - [lindex $registers 0]}] $slew]
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        puts [format "clock %s %s: macros %d, %.1f to %.1f ps from the registers' mean" $clock $corner [llength $macros] \
            [expr {[lindex $macros 0] - $mean}] [expr {[lindex $macros end] - $mean}]]
    }
}

# scan enable tree
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
puts "scan_en $corner: $buffers buffers and inverters in its tree, at most $widest loads on one net"
