source $::env(SETTINGS)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# header input flavors
# the flavors that flat timing chose for the top cells of the header inputs. the flavors of a cell share
# its outline and pins, so placement, wires and parasitics stay as they are
set block [ord::get_db_block]
set file [open $::env(SWAP_FILE)]
set count 0
foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} {
        error "header: cannot read '$line'"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "header: no cell $name or master $master_name"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
        error "header: $master_name does not share the outline of [$old getName]"
    }
    $inst swapMaster $master
    incr count
}
close $file
puts "header: $count top cells of another flavor"

write_db $::env(INPUT_DB)
write_def [file rootname $::env(INPUT_DB)].def
write_verilog [file rootname $::env(INPUT_DB)].v
