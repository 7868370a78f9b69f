# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name s_axi_aclk -period 10000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 40 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 10 [get_clocks s_axi_aclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams and register files have a typical view only, so their delays and their setup and hold
# times take a derate of 10% in the pessimistic direction
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# scan shift
# scan_en is high in mode shift, so every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in mode shift and holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# the chip's pad-side buffers drive every input, clocks too, which a BUFx4 stands for
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# every output drives a neighbour's input buffer and about 20 um of wire
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# scan chains, south
# the tester drives and strobes at 40% of the shift cycle. chain 33 is the top's own s_axi_aclk chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max 4000 [get_ports {scan_in[33]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[33]}]
set_output_delay {*}$axi -max 4000 [get_ports {scan_out[33]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[33]}]

# functional ports
# the budgets of mode func, which the shift cycle meets with room
set_input_delay {*}$core -max 280 [get_ports {hdr_valid[*] hdr_key[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid[*] hdr_key[*]}]
set_output_delay {*}$core -max 320 [get_ports {hdr_slot[*] vrd_valid[*] vrd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {hdr_slot[*] vrd_valid[*] vrd_data[*]}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 640 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 640 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# resets, north
# both resets are asynchronous and reach only the clear pins of the synchronizers' first stages, so they
# are bounded to one core period instead of timed against a clock
set_max_delay -ignore_clock_latency 709 -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
