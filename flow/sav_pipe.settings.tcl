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
set pin_edge_masters {fakeram* fakeregfile*}
set pin_edge_keepout 1.0
set mouth_depth 4.0
set mouth_overhang 4.0
set mouth_overlap 1.0

# srams by role, matched on the instance name
set level_pattern {lane\[(\d+)\].*level\[(\d+)\]}
set result_pattern {result_bank\[(\d+)\]}
set bucket_pattern {bucket_pick\.pair\[(\d+)\]}
set action_master fakeram7_256x32
set compare_pattern {^(u_state\.|late_origin|late_length)}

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
# a quarter of the top's pitch, since the partition's share of the drop limit is 0.5%. pitches of 5.4 and
# 2.7 um left 1.1% and 0.49% in the rails between straps, at the clock buffers beside the srams
set strap_pitch 1.35
set strap_offset 0.3

# scan
set scan_chains 8
set scan_groups {clk {0 1 2 3 4 5 6 7}}
set synchronizer_pattern {release_stage|assert_stage}

# placement
set place_density 0.70
set routing_layers {M2 M5}
set clock_layers {M4 M5}

# clock tree
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# 45 ps at the slow corner, since sign-off read 73 ps at typical on leaves in the bucket channels that
# the tree builder had aimed at 60
set clock_max_slew 45
set clock_wire_layer M5
set clock_max_skew 30
set sram_clock_pins {fakeram_256x128 clk fakeram7_256x32 clk}
# an sram takes its clock through a buffer of its own from the tree net this many levels above the
# registers nearest to it, a level ahead of them, which covers most of its 50 ps hold without a chain of
# hold buffers on every input
set sram_clock_lead 2
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set setup_margin 10
# sign-off reads hold at the partition's ports about 10 ps worse than the flow's own extraction
set hold_margin 15

# routing
# detailed routing starts only from a global route without overflow and with the worst setup slack above
# this floor
set route_slack_floor -35
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set antenna_diode ""

# timing eco
# the eco repairs on parasitics extracted from the routed def, which read the partition's worst paths
# within 1 ps of sign-off in the r17 build
set eco_setup_margin 10
