# core clock
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# axi clock
# s_axi_aclk is clk divided by two in the chip's clock generator, with rising edges aligned, so it is
# declared with aligned edges and every crossing is timed as a single-cycle path of one core period
create_clock -name s_axi_aclk -period 1418 -waveform {0 709} [get_ports s_axi_aclk]
set_clock_uncertainty -setup 40 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 10 [get_clocks s_axi_aclk]

# on-chip variation
# the partition's views hold its own variation in their setup and hold checks. these derates scale the
# delays of cells and wires and no check, so the views' clock-to-output arcs are derated here once and
# their checks not again
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams and register files have a typical view only, so their delays and their setup and hold
# times take a derate of 10% in the pessimistic direction
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# scan held off
# scan_en is low in mode func, so every flop loads its functional data
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in mode func and leaves the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
# scan data are not selected while scan_en is low
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
# the chip's pad-side buffers drive every input, clocks too, which a BUFx4 stands for
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# every output drives a neighbour's input buffer and about 20 um of wire
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# headers from the parser, west
set_input_delay {*}$core -max 280 [get_ports {hdr_valid[*] hdr_key[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid[*] hdr_key[*]}]
# the adjacent parser takes the lane phase with the budget of a verdict
set_output_delay {*}$core -max 320 [get_ports {hdr_slot[*]}]
set_output_delay {*}$core -min 0 [get_ports {hdr_slot[*]}]

# verdicts to the traffic manager, east
set_output_delay {*}$core -max 320 [get_ports {vrd_valid[*] vrd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vrd_valid[*] vrd_data[*]}]

# axi4-lite, north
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

# scan outputs, south
# in mode func scan_out is held low by its scan_en gate. the chains of pipe 0 cross the die to reach the
# south edge, so the pins get only a token external budget of 10 ps
set_output_delay {*}$core -max 10 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
