# scan ports free in layout
# the layout steps read mode func and then this file, which frees the ports that mode func holds, so that
# hold repair also mends the shift paths and scan_en and test_mode get buffer trees
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 100 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_en test_mode scan_in[*]}]
# scan_en and test_mode change only between shifts and scan_in is sampled only in shift, at the 10 ns
# cycle that the shift constraints time. here they are bounded by the shift budget, not the core period
set_max_delay 4000 -from [get_ports {scan_en test_mode scan_in[*]}]
