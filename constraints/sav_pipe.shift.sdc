# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the srams have a typical view only, so their delays and their setup and hold times take a derate
# of 10% in the pessimistic direction
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram*}]

# scan shift
# scan_en is high in mode shift, so every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in mode shift and holds every clock gate open
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# every input is driven by a repeater or register of the top, which a BUFx4 stands for
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# every output drives one repeater input of the top and a few microns of wire
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, south
# the tester drives and strobes at 40% of the shift cycle
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional inputs
# the budgets of mode func, which the shift cycle meets with room
set_input_delay {*}$outside -max 310 [get_ports {hdr_valid[*] hdr_key[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid[*] hdr_key[*]}]
set_input_delay {*}$outside -max 250 [get_ports {hdr_slot[*] rst_n upd_valid upd_switch upd_target[*] upd_row[*] upd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_slot[*] rst_n upd_valid upd_switch upd_target[*] upd_row[*] upd_data[*]}]

# functional outputs
set_output_delay {*}$outside -max 350 [get_ports {vrd_valid[*] vrd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_valid[*] vrd_data[*]}]
set_output_delay {*}$outside -max 250 [get_ports {upd_ready upd_busy upd_error cnt_valid[*] cnt_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upd_ready upd_busy upd_error cnt_valid[*] cnt_index[*]}]
