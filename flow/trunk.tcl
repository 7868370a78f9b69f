# partition trunk
# the clk port drives a root buffer in the north strip, and from there one path runs to the east margin,
# where a tree splits into the four branches. each branch climbs or drops the same distance along the
# margin to its partition's channel and runs the same distance along the channel to the buffer above the
# partition's clk pin, so every branch has the same buffers and the same wire at every corner
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set clock_net [[$block findBTerm clk] getNet]

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_buffer {name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::trunk_master ${name}_buffer]
    set width [ord::dbu_to_microns [$::trunk_master getWidth]]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {name driver loads} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        if {[string match *dbInst* $load]} {
            [$load findITerm A] connect $net
        } else {
            $load connect $net
        }
    }
    lappend ::trunk_nets $name
    return $net
}

# clk pins of the partitions, north to south
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp $partition_pattern [string map {\\ {}} [$inst getName]] -> index]} continue
    dict set pins $index [$inst findITerm clk]
}
set pins [lmap index [lsort -integer [dict keys $pins]] {dict get $pins $index}]
if {[llength $pins] != $partition_count} {
    error "trunk: expected $partition_count partition clk pins, found [llength $pins]"
}

# places
set core [$block getCoreArea]
set margin_x [expr {([ord::dbu_to_microns [[[[lindex $pins 0] getInst] getBBox] xMax]] + [ord::dbu_to_microns [$core xMax]]) / 2}]
set row_height 0.27
set ends {}
foreach pin $pins {
    lassign [centre [$pin getBBox]] x y
    set y [expr {ceil(($y + $trunk_stub) / $row_height) * $row_height}]
    lappend ends [list $x $y]
}
set pair_y {}
foreach {first second} $ends {
    lappend pair_y [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
}
set split_y [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2 + $trunk_split_shift}]

# the common path comes down its own column east of the branches, since a wire beside one half of the
# branches loads that half alone. run beside the pairs, it put u_pipe0 and u_pipe1 17 ps behind u_pipe2
# and u_pipe3 at the fast corner
set branch_x [expr {$margin_x - $trunk_column_gap / 2}]
set common_x [expr {$margin_x + $trunk_column_gap / 2}]
lassign [centre [[$block findBTerm clk] getBBox]] root_x root_y
set root_y [expr {floor(([ord::dbu_to_microns [$core yMax]] - 2 * $row_height) / $row_height) * $row_height}]

# buffers
set trunk_nets {}
set root [trunk_buffer clock_trunk_root $root_x $root_y]
set split [trunk_buffer clock_trunk_split $branch_x $split_y]
set pairs {}
foreach y $pair_y index {0 1} {
    lappend pairs [trunk_buffer clock_trunk_pair_$index $branch_x $y]
}
set turns {}
set feeds {}
foreach end $ends index [lsearch -all $ends *] {
    lassign $end x y
    lappend turns [trunk_buffer clock_trunk_turn_$index $branch_x $y]
    lappend feeds [trunk_buffer clock_trunk_feed_$index $x $y]
}

# local roots
# each branch also feeds, beside its partition's feed, the root of a local tree for the top's own
# registers in that partition's channel, the north strip for u_pipe0. they then see the same trunk as
# the partitions whatever its wires turn out to be, and no tree of the top has to span the die
set locals {}
foreach end $ends index [lsearch -all $ends *] {
    lassign $end x y
    lappend locals [trunk_buffer clock_local_$index $x [expr {$y + 2 * $row_height}]]
}

# common path
# the path from the root to the split is shared by every branch, so its repeaters only keep its slew
set length [expr {abs($common_x - $root_x) + abs($root_y - $split_y)}]
set steps [expr {int(ceil($length / $trunk_repeater_reach))}]
set driver $root
for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    if {$along <= abs($common_x - $root_x)} {
        set x [expr {$root_x + ($common_x > $root_x ? 1 : -1) * $along}]
        set y $root_y
    } else {
        set x $common_x
        set y [expr {$root_y - ($along - abs($common_x - $root_x))}]
        set y [expr {round($y / $row_height) * $row_height}]
    }
    set repeater [trunk_buffer clock_trunk_common_$step $x $y]
    trunk_net clock_trunk_common_$step $driver [list $repeater]
    set driver $repeater
}

# wiring
foreach pin $pins {
    $pin disconnect
}
set local_nets {}
foreach local $locals index [lsearch -all $locals *] {
    set net [odb::dbNet_create $block clock_local_$index]
    $net setSigType CLOCK
    [$local findITerm Y] connect $net
    lappend local_nets $net
}
set bounds [lmap pin $pins {lindex [centre [$pin getBBox]] 1}]
foreach iterm [$clock_net getITerms] {
    set y [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 1]]
    set region [expr {[llength $bounds] - 1}]
    foreach bound $bounds index [lsearch -all $bounds *] {
        if {$y >= $bound} {
            set region $index
            break
        }
    }
    $iterm connect [lindex $local_nets $region]
}
[$root findITerm A] connect $clock_net
trunk_net clock_trunk_split $driver [list $split]
trunk_net clock_trunk_pairs $split $pairs
foreach pair $pairs index {0 1} {
    trunk_net clock_trunk_turn_$index $pair [lrange $turns [expr {2 * $index}] [expr {2 * $index + 1}]]
}
foreach turn $turns feed $feeds local $locals pin $pins index [lsearch -all $pins *] {
    trunk_net clock_trunk_feed_$index $turn [list $feed $local]
    trunk_net clock_trunk_pin_$index $feed [list $pin]
}
# wide wires
# the trunk's wires are long and a branch's delay is mostly wire, so they get twice the width. their
# spacing keeps the signal wires that share the east margin far enough away that they add no load of
# their own to one branch: at twice the spacing the north branches took 13 fF of coupling against 6 fF
# on the south ones, and reached u_pipe0 and u_pipe1 15 ps after u_pipe2 and u_pipe3
create_ndr -name clock_trunk -width "$trunk_layers *2" -spacing "$trunk_layers *$trunk_spacing"
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
foreach inst [concat $root $split $pairs $turns $feeds $locals] {
    set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets $trunk_nets]
puts [format "trunk: root at %.1f %.1f, split at %.1f %.1f, %d repeaters to the split, branch ends %s" $root_x $root_y \
    $branch_x $split_y [expr {$steps - 1}] [join [lmap end $ends {format "%.1f/%.1f" {*}$end}] " "]]
if {[info exists ::env(TRUNK_HOOK)]} {
    source $::env(TRUNK_HOOK)
}
