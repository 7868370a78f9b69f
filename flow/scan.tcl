source $::env(SETTINGS)
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set db [ord::get_db]

# scan swap
# each plain flop becomes its scan twin with the same drive and threshold. the twins have QN only, like
# the flops that synthesis leaves, so the data pins carry over unchanged and the chains invert at each
# link. the synchronizers keep their plain flops
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[regexp $synchronizer_pattern $name]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(RESULT_DIR)/4_scan.odb
write_def $::env(RESULT_DIR)/4_scan.def
