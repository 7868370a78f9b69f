# pin edge keep-out
# the srams' pins are tiny M4 squares at one edge, under an M4 obstruction that covers the whole macro.
# where an M5 wire ran over the macro close to that edge, the router dropped onto a pin through the
# obstruction and left shorts it could not mend, so M5 is kept off a strip just inside each pin edge
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set keepout [ord::microns_to_dbu $pin_edge_keepout]
set strips 0
foreach inst [$block getInsts] {
    set sram 0
    foreach pattern $pin_edge_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set sram 1
        }
    }
    if {!$sram} continue
    set box [$inst getBBox]
    set pins_left 0
    set pins_right 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {abs([$pin xMin] - [$box xMin]) < abs([$box xMax] - [$pin xMax])} {
            incr pins_left
        } else {
            incr pins_right
        }
    }
    if {$pins_left > $pins_right} {
        set left [$box xMin]
        set right [expr {[$box xMin] + $keepout}]
    } else {
        set left [expr {[$box xMax] - $keepout}]
        set right [$box xMax]
    }
    odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
    incr strips
}
puts "floorplan: M5 kept off the pin edges of $strips srams"
