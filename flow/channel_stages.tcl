# channel stages
# the placer sees only the partitions' own slack at their pins, so it leaves the retiming registers
# midway between the strip and their partition. each stage is moved into the channel just north of its
# partition, at its own x, and held there while the rest of the design settles round it
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $channel_stage_pattern $name -> pipe]} continue
    set partition [$block findInst "u_pipe$pipe"]
    set top_edge [[$partition getBBox] yMax]
    set middle [expr {$top_edge + [ord::microns_to_dbu [expr {$partition_channel / 2}]]}]
    lassign [$inst getLocation] x y
    $inst setLocation $x $middle
    $inst setPlacementStatus FIRM
    lappend held $inst
}
if {![llength $held]} {
    error "channel_stages: no cell matches $channel_stage_pattern"
}
puts "channel_stages: [llength $held] cells moved into the channels"
global_placement -timing_driven -density $place_density -incremental
foreach inst $held {
    $inst setPlacementStatus PLACED
}
