source $::env(SETTINGS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
    source $::env(ESTIMATE_HOOK)
}
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]

# wires from where the cells stand, written for the flat session
file mkdir [file dirname $::env(SPEF_FILE)]
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    error "flat_timing_estimate: no parasitics written to $::env(SPEF_FILE)"
}
puts "flat_timing_estimate: [file size $::env(SPEF_FILE)] bytes of placement estimates in $::env(SPEF_FILE)"
