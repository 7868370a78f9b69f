# core clock
create_clock -name clk -period 709 [get_ports clk]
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

# scan held off
# scan_en is low in mode func, so every flop loads its functional data
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in mode func and leaves the clock gates to their enables
set_case_analysis 0 [get_ports test_mode]
# scan data are not selected while scan_en is low
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
# every input is driven by a repeater or register of the top, which a BUFx4 stands for
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# every output drives one repeater input of the top and a few microns of wire
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# headers from the parser, west
# the top's 280 ps budget plus its port buffer and about 5 um of wire to this edge, 30 ps
set_input_delay {*}$outside -max 310 [get_ports {hdr_valid[*] hdr_key[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_valid[*] hdr_key[*]}]

# lane phase, west
# the top's retiming stage sits in the channel just north of this partition: 50 ps clock to output and
# up to 200 ps of repeated wire, which leaves the rest of the cycle to the logic behind the pins
set_input_delay {*}$outside -max 250 [get_ports {hdr_slot[*]}]
set_input_delay {*}$outside -min 0 [get_ports {hdr_slot[*]}]

# update bus and reset, north
# the update bus and the reset come from the same retiming stage, as for hdr_slot
set_input_delay {*}$outside -max 250 [get_ports {rst_n upd_valid upd_switch upd_target[*] upd_row[*] upd_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n upd_valid upd_switch upd_target[*] upd_row[*] upd_data[*]}]
# up to 200 ps of wire back to the retiming stage and 50 ps for its setup and clock arrival
set_output_delay {*}$outside -max 250 [get_ports {upd_ready upd_busy upd_error}]
set_output_delay {*}$outside -min 0 [get_ports {upd_ready upd_busy upd_error}]

# verdicts, east
# the top's 320 ps budget plus its port buffer and about 5 um of wire, 30 ps
set_output_delay {*}$outside -max 350 [get_ports {vrd_valid[*] vrd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {vrd_valid[*] vrd_data[*]}]

# count events, east
# the count events go to the same retiming stage, as for the update outputs
set_output_delay {*}$outside -max 250 [get_ports {cnt_valid[*] cnt_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cnt_valid[*] cnt_index[*]}]

# scan outputs, south
# the chains end at the south edge, and in mode func scan_out only carries the last flop of each chain
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
