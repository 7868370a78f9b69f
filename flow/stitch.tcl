# scan chains
# the flops are stitched by place after the first global placement, in one group of chains for each
# clock. the flops of a group are cut into one stripe of equal count per chain, and each chain runs north
# through the west half of its stripe and back south through the east half, in bands of 20 rows walked
# alternately east and west, so that it starts and ends at the south edge where its pins are
set block [ord::get_db_block]
set band 5.4

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc serpentine {flops band direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set order {}
    set east 1
    foreach row [lsort -integer -$direction [dict keys $rows]] {
        set members [lsort -real -index 1 [dict get $rows $row]]
        if {!$east} {
            set members [lreverse $members]
        }
        lappend order {*}$members
        set east [expr {!$east}]
    }
    return $order
}

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend groups [clock_port $inst] [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach clock [dict keys $groups] {
    if {![dict exists $scan_groups $clock]} {
        error "stitch: [llength [dict get $groups $clock]] scan flops on clock '$clock', which has no chain"
    }
}

set scan_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]

set lengths {}
dict for {clock chains} $scan_groups {
    if {![dict exists $groups $clock]} {
        error "stitch: no scan flops on clock $clock"
    }
    set flops [lsort -real -index 1 [dict get $groups $clock]]
    set count [llength $flops]
    set stripes [llength $chains]
    foreach chain $chains stripe_index [lsearch -all $chains *] {
        set first [expr {$stripe_index * $count / $stripes}]
        set last [expr {($stripe_index + 1) * $count / $stripes - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band increasing] \
            [serpentine [lrange $stripe $half end] $band decreasing]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set source [$scan_in getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $source
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $source
            }
        }

        # the rtl ties scan_out low, so its tie cell and any buffer behind it go once the chain drives the
        # port. a buffer left on the old net kept the port's name, which sign-off read as a second driver
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            set dead [list $tied]
            while {[llength $dead]} {
                set net [lindex $dead 0]
                set dead [lrange $dead 1 end]
                set drivers {}
                set loads 0
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        lappend drivers [$iterm getInst]
                    } else {
                        incr loads
                    }
                }
                if {$loads || [llength [$net getBTerms]]} continue
                foreach driver $drivers {
                    foreach iterm [$driver getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend dead [$iterm getNet]
                        }
                    }
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $net
            }
        }
        # scan_out is gated by scan_en, so that in mode func it stays low instead of showing the last flop
        # of the chain, which is a datapath register without reset and unknown until it is loaded
        set gate [odb::dbInst_create $block $scan_gate_master "scan_out_gate_$chain"]
        set pin_box [$scan_out getBBox]
        $gate setLocation [expr {max([$pin_box xMin], $core_left)}] [expr {max([$pin_box yMin], $core_bottom)}]
        $gate setPlacementStatus PLACED
        [$gate findITerm A] connect $source
        [$gate findITerm B] connect $scan_enable
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm Y] connect $gated
        $scan_out connect $gated
        lappend lengths "$chain:[llength $order]"
    }
}
puts "stitch: chains [join $lengths { }]"
