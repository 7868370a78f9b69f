source $::env(SETTINGS)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source constraints/scan_free.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(RESULT_DIR)/reports
set final $::env(RESULT_DIR)/final
file mkdir $reports $final

# revision netlist
# only the top module is read, and only instances of cells that the database knows, since the changed
# registers' cones end at registers of that module
set channel [open $::env(REVISION_NETLIST)]
set text [read $channel]
close $channel
if {![regexp -indices "(?n)^\\s*module\\s+$::env(DESIGN)\\s*\\(" $text start]} {
    error "eco: no module $::env(DESIGN) in $::env(REVISION_NETLIST)"
}
set text [string range $text [lindex $start 0] end]
set text [string range $text 0 [string first endmodule $text]]

proc plain {name} {
    string trim [string map {\\ {}} $name]
}

set revision_cells {}
set revision_drivers {}
foreach statement [split $text \;] {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$} $statement -> master name pins]} continue
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} continue
    set name [plain $name]
    set connections {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        set net [plain $net]
        dict set connections $pin $net
        set mterm [$lib_master findMTerm $pin]
        if {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"} {
            dict set revision_drivers $net [list $name $pin]
        }
    }
    dict set revision_cells $name [list $master $connections]
}
puts "eco: [dict size $revision_cells] cells in the revision netlist"

# changed registers
set targets {}
dict for {name cell} $revision_cells {
    if {![[$db findMaster [lindex $cell 0]] isSequential]} continue
    foreach pattern $::env(ECO_REGISTERS) {
        if {[string match $pattern $name]} {
            lappend targets $name
        }
    }
}
if {![llength $targets]} {
    error "eco: no register of the revision matches $::env(ECO_REGISTERS)"
}
puts "eco: next state of [join $targets {, }]"

# revision cones
# gates in an order in which every gate follows the gates that drive it. a cone ends at a register, a macro
# or an input port
proc is_end {name} {
    set master [$::db findMaster [lindex [dict get $::revision_cells $name] 0]]
    expr {[$master isSequential] || [$master isBlock]}
}

set cone_order {}
set cone_leaves {}
proc walk {net} {
    if {[dict exists $::cone_leaves $net]} return
    if {![dict exists $::revision_drivers $net]} {
        if {[regexp {^[0-9]+'[bh]} $net]} {
            error "eco: a constant ($net) in the revision cone"
        }
        dict set ::cone_leaves $net [list port $net]
        return
    }
    lassign [dict get $::revision_drivers $net] name pin
    if {[is_end $name]} {
        dict set ::cone_leaves $net [list register $name $pin]
        return
    }
    if {$name in $::cone_order} return
    dict for {input inet} [lindex [dict get $::revision_cells $name] 1] {
        if {$input ne $pin} {
            walk $inet
        }
    }
    lappend ::cone_order $name
}

foreach target $targets {
    set connections [lindex [dict get $revision_cells $target] 1]
    if {![dict exists $connections D]} {
        error "eco: $target has no D pin in the revision"
    }
    walk [dict get $connections D]
}
puts "eco: [llength $cone_order] gates in the revision cones, [dict size $cone_leaves] leaves"

# leaves in the layout
# register and port names match between the revision and the layout, gate and net names don't
set mapped {}
dict for {net leaf} $cone_leaves {
    if {[lindex $leaf 0] eq "register"} {
        lassign $leaf - name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            error "eco: register $name has no $pin in the layout"
        }
        dict set mapped $net [[$inst findITerm $pin] getNet]
    } else {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
            error "eco: cone leaf $net is neither a register output nor an input port"
        }
        dict set mapped $net [$bterm getNet]
    }
}

# existing logic
# a gate of the revision that the layout already holds, the same function on the same signals, is used as
# it is. a signal is followed back through buffers and pairs of inverters, which repair left on the base
proc function_of {inst} {
    regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
    return $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc only_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    lindex $inputs 0
}

proc source_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        set input [only_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return $net
        }
        if {[function_of $inst] eq "BUF"} {
            set net [$input getNet]
            continue
        }
        if {[function_of $inst] ne "INV"} {
            return $net
        }
        set before [driver_of [$input getNet]]
        if {$before eq "" || [function_of [$before getInst]] ne "INV"} {
            return $net
        }
        set input [only_input [$before getInst]]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

proc copies_of {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[function_of $inst] ni {BUF INV}} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set next [$output getNet]
            if {[function_of $inst] eq "INV"} {
                set inner $next
                set next ""
                foreach second [$inner getITerms] {
                    if {![$second isInputSignal] || [function_of [$second getInst]] ne "INV"} continue
                    set output [[$second getInst] getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                        lappend found [$output getNet]
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            if {$next ni $found} {
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

set symmetric {AND2 AND3 AND4 AND5 OR2 OR3 OR4 OR5 NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 XOR2 XNOR2}
proc existing_gate {master inputs output_pin} {
    regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master {} function
    set wanted {}
    dict for {pin net} $inputs {
        dict set wanted $pin [source_of $net]
    }
    set first [lindex [dict values $inputs] 0]
    foreach copy [copies_of [source_of $first]] {
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [function_of $inst] ne $function} continue
            set output [$inst findITerm $output_pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set have {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    dict set have [[$other getMTerm] getName] [source_of [$other getNet]]
                }
            }
            if {[dict size $have] != [dict size $wanted]} continue
            if {$function in $::symmetric} {
                set same [expr {[lsort [dict values $have]] eq [lsort [dict values $wanted]]}]
            } else {
                set same 1
                dict for {pin net} $wanted {
                    if {![dict exists $have $pin] || [dict get $have $pin] ne $net} {
                        set same 0
                    }
                }
            }
            if {$same} {
                return $inst
            }
        }
    }
    return ""
}

# old cones
# every gate that fed a changed register's D pin in the base, for the sweep
set old_cone {}
proc old_walk {net} {
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $::old_cone [$inst getName]]} return
    dict set ::old_cone [$inst getName] 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            old_walk [$iterm getNet]
        }
    }
}
foreach target $targets {
    set net [[[$block findInst $target] findITerm D] getNet]
    if {$net ne "NULL"} {
        old_walk $net
    }
}
puts "eco: [dict size $old_cone] gates in the base cones"

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

set before [cell_places]
remove_fillers
global_route -start_incremental

# new logic
set anchor [$block findInst [lindex $targets 0]]
set group [$anchor getGroup]
set added {}
set reused {}
set touched {}
set count 0
foreach name $cone_order {
    lassign [dict get $revision_cells $name] master connections
    set lib_master [$db findMaster $master]
    set inputs {}
    set output_pin ""
    dict for {pin net} $connections {
        set mterm [$lib_master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output_pin $pin
            set output_net $net
        } elseif {[$mterm getSigType] eq "SIGNAL"} {
            dict set inputs $pin [dict get $mapped $net]
        }
    }
    if {$output_pin eq ""} {
        error "eco: gate $name of the revision drives nothing"
    }
    set inst [existing_gate $master $inputs $output_pin]
    if {$inst ne ""} {
        dict set mapped $output_net [[$inst findITerm $output_pin] getNet]
        lappend reused [$inst getName]
        continue
    }
    incr count
    set inst [odb::dbInst_create $block $lib_master eco_state_gate_$count]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_state_net_$count]
    [$inst findITerm $output_pin] connect $net
    dict for {pin input} $inputs {
        [$inst findITerm $pin] connect $input
        dict set touched [$input getName] $input
    }
    dict set touched [$net getName] $net
    dict set mapped $output_net $net
    lappend added $inst
}
puts "eco: [llength $added] gates added, [llength $reused] used as they are ([join $reused {, }])"

# changed registers
foreach target $targets {
    set d [[$block findInst $target] findITerm D]
    set net [dict get $mapped [dict get [lindex [dict get $revision_cells $target] 1] D]]
    if {[$d getNet] eq $net} continue
    if {[$d getNet] ne "NULL"} {
        dict set touched [[$d getNet] getName] [$d getNet]
    }
    $d disconnect
    $d connect $net
    dict set touched [$net getName] $net
}

# dead gates
# a gate of the base cones whose outputs no longer reach a load is removed, and the sweep repeats until none
# is left
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach name [dict keys $old_cone] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                set live 1
            }
        }
        if {$live} continue
        set outputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
            } else {
                dict set touched [$net getName] $net
            }
        }
        lappend removed "$name [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $outputs {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
        set sweeping 1
    }
}
puts "eco: [llength $removed] gates removed"
foreach line $removed {
    puts "eco: removed $line"
}

# placement
# each new gate goes to the mean of the pins that it connects to, the driver of each input and the loads of
# its output, a few times over, and the legalizer then moves only the new gates onto free sites
proc pin_point {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

for {set round 0} {$round < 20} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set points {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                    lappend points [pin_point $other]
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] ok x y
                if {$ok} {
                    lappend points [list $x $y]
                }
            }
            if {![llength $points]} continue
            lappend xs [tcl::mathop::/ [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] [llength $points]]
            lappend ys [tcl::mathop::/ [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] [llength $points]]
        }
        if {![llength $xs]} continue
        set master [$inst getMaster]
        $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set after [cell_places]
set moved 0
dict for {name place} $before {
    if {[dict exists $after $name] && [dict get $after $name] ne $place} {
        incr moved
    }
}
puts "eco: $moved cells of the base moved"

# state paths on placement estimates
estimate_parasitics -placement
report_checks -path_delay max -to [lmap target $targets {get_pins $target/D}] -group_path_count 4 -digits 1 \
    > $reports/9_eco_state_placed.rpt
report_checks -path_delay min -to [lmap target $targets {get_pins $target/D}] -group_path_count 4 -digits 1 \
    -corner fast >> $reports/9_eco_state_placed.rpt

# reroute
# every net on a pin of a new or removed gate and every net of a changed D pin loses its wires
set wired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wired
    }
}
puts "eco: [dict size $touched] nets touched, $wired of them had wires"
global_route -end_incremental
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1
write_db $::env(RESULT_DIR)/9_eco.odb

# antennas
check_antennas -report_file $reports/9_eco_antennas.rpt

# fill
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# final database
write_db $final/$::env(DESIGN).odb
write_def $final/$::env(DESIGN).def
write_verilog $final/$::env(DESIGN).v
