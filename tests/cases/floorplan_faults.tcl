foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# turned sram
# the level-3 sram of lane 0 faces its pins away from its channel
set sram [$block findInst {lane\[0\].u_lane.level\[3\].u_level.u_sram.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient R180
$sram setPlacementStatus FIRM

# pin on the wrong edge
# one header pin moves from the west edge to the east edge
set pin [lindex [[$block findBTerm {hdr_key[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1

write_def $::env(BAD_DEF)
