# floorplan
set utilization 0.62
set utilization_tolerance 0.02
set growth_allowance 0.05
set spine_height 44.0
set pin_channel 12.0
set core_margin 2.16
set west_margin 0.0
set east_strip_min 16.0
# the srams of neighbouring pairs stand back to back, where they have no pins
set pair_gap 0.0
set macro_halo 2.0

# srams by role, matched on the instance name
set level_pattern {lane\[(\d+)\].*level\[(\d+)\]}
set result_pattern {result_bank\[(\d+)\]}
set bucket_pattern {bucket_pick\.pair\[(\d+)\]}
set action_master fakeram7_256x32

# pins
set pin_sides {hdr_* west vrd_* east cnt_* east upd_* north clk north rst_n north scan_* south test_mode south}
set lane_buses {hdr_key 72 vrd_data 51 cnt_index 8}
set lane_count 2
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_pitch 0.192

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# scan
set scan_chains 8
set scan_groups {clk {0 1 2 3 4 5 6 7}}
set synchronizer_pattern {release_stage|assert_stage}

# placement
set place_density 0.70
set routing_layers {M2 M5}
set clock_layers {M4 M5}
