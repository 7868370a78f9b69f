set design $::env(DESIGN)
set result $::env(RESULT_DIR)

set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(DONT_USE) $::env(LIB_FILES)

# sources
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_slang -top $design {*}$::env(RTL_FILES)

# registers
# every register of the source keeps its own flop and polarity, so that the rtl check and the scan
# swap see the registers that the text names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_INPUTS)

# kept hierarchy
# the per-entry compare stays a module of its own, so that the ECO finds its origin-match and length nets
if {[lsearch -glob $::env(RTL_FILES) */sav_roa_entry.sv] >= 0} {
    set_keep_hierarchy -ports sav_roa_entry
}

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# clock gates
# instantiated clock gates stay, also those whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# netlist
file mkdir $result/synth
synthesize -stages $result/synth/stages

report_results > $result/synth/results.rpt
report_checks -path_count 20 > $result/synth/paths.rpt
report_cell_usage -flat > $result/synth/cells.rpt
write_netlist $result/synth/$design.v
