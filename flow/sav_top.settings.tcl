# floorplan
set partition_master sav_pipe
set partition_count 4
set partition_pattern {^u_pipe(\d)$}
# 37 rows, so that every partition stays on the row grid
set partition_channel 9.99
set channel_limit 12.0
set north_strip 95.0
set south_margin 9.99
set side_margin 12.96
set core_margin 2.16
set macro_halo 2.0
set journal_pattern {u_journal\.}
set counter_pattern {g_pipe\[(\d)\].*g_bank\[(\d)\]}
set counter_channel 10.0

# pins
set pin_sides {hdr_* west vrd_* east s_axi_* north clk north rst_n north scan_* south test_mode south}
set lane_buses {hdr_key 72 vrd_data 51}
set lane_count 8
set horizontal_pin_layer M6
set vertical_pin_layer M7
set pin_pitch 0.256

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 20.0
set mesh_offset 5.0

# scan
set scan_groups {clk {32} s_axi_aclk {33}}
set partition_chains 8
set synchronizer_pattern {release_stage|assert_stage}

# placement
set place_density 0.60
set routing_layers {M2 M7}
set clock_layers {M4 M7}
