# floorplan
set partition_master sav_pipe
set partition_count 4
set partition_pattern {^u_pipe(\d)$}
# the partitions stand on a grid of 2.16 um, which is whole rows and whole M4 and M5 pitches, so the rows
# of the channels stay whole and the partitions' pins stay on the top's tracks. 9.99 um put every pin
# a quarter pitch off the top's M4 tracks, where the router found no access to it
set partition_grid 2.16
set partition_channel 10.26
set channel_limit 12.0
set north_strip 95.0
set south_margin 9.99
set side_margin 12.96
set core_margin 2.16
set macro_halo 2.0
set pin_edge_masters {fakeram* fakeregfile*}
set pin_edge_keepout 1.0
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
set strap_pitch 2.7
set strap_offset 0.3
# the drop analysis feeds each partition's current at the middle row of its M5 pins. M6 straps of
# 0.544 um take 16 plain V5 cuts at each pin, where 0.288 um took two bar cuts that the analysis counts as
# one cut each, and M7 straps every 5.4 um halve the M6 run from a pin to its riser
set ladder_width 0.544
set ladder_spacing 0.096
set ladder_pitch 5.4
set ladder_offset 2.7
set riser_width 0.544
set riser_spacing 0.544
set riser_pitch 5.4
set riser_offset 2.7
# a bump pad is 16 um wide, so a mesh pitch of 6 um puts two or three straps of each rail under every pad
set mesh_width 1.92
set mesh_spacing 1.08
set mesh_pitch 6.0
set mesh_offset 5.0
set partition_halo 1.0
set macro_strap_pitch 2.16
# the rows between two register files are 5.94 um wide, and their clock buffers sit at both ends beside the
# macros' clock pins. with the core's straps kept 0.2 um from a macro in place of 2 um, the rows get a
# strap near each end
set macro_grid_halo 0.2

# scan
set scan_groups {clk {32} s_axi_aclk {33}}
set partition_chains 8
set synchronizer_pattern {release_stage|assert_stage}

# placement
set place_density 0.60
set channel_stage_pattern {^g_channel\[(\d)\]\.g_stage\[\d\]\.u_stage\.}
set routing_layers {M2 M7}
set clock_layers {M4 M7}

# clock tree
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
# the top's register groups are padded to the partitions' mean latency, and the axi tree likewise. the
# pads are slvt like the partition's tree, so they scale alike between the corners
set partition_balance clk
set clock_balance {s_axi_aclk clk}
set clock_pad_buffer BUFx4_ASAP7_75t_SL
set clock_pad_spacing 1.0
set sram_clock_pins {fakeram_256x128 clk fakeregfile_128x64 {wclk rclk}}
set sram_clock_lead 2
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# the partition trunk runs down the east margin, where rows reach every channel, as a tree whose branches
# to the four clk pins have the same buffers and the same wire lengths
set clock_ports {clk s_axi_aclk}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_layers M6:M7
set trunk_stub 4.0
set trunk_repeater_reach 230.0
set trunk_column_gap 5.0
set trunk_spacing 8
# the split sits north of the middle between the pair buffers. the north half of the pairs net runs beside
# the north strip's nets in the east margin, and on equal lengths the north pair came 19 ps later at SS
set trunk_split_shift 22.4
# the hdr_slot registers are the top's only registers on port paths of clk
set port_registers {hdr_slot[*]}
# groups within this of the partitions' mean are left alone; a group of registers on one net is padded
# first by a buffer strong enough for a leaf net
set clock_group_tolerance 8
set clock_group_buffer BUFx12f_ASAP7_75t_SL
# a net's group wider or taller than this, in um of half perimeter, gets a buffer for each part
set clock_group_span 60
set port_skew_tolerance 10
set setup_margin 10
set hold_margin 8

# routing
set route_slack_floor -35
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# timing eco
set hold_delay_buffer BUFx2_ASAP7_75t_R
set bus_launch_bypass 3
set eco_slew_margin 10
# sign-off reads the slew of a long net over a partition about 13% above the flow, so nets over this at
# any load get wires of twice the width on the layers that cross the partitions
set wide_net_slew 270
set wide_net_layers M6:M7
# the flow reads the paths from the update bus into the channel stages about 29 ps more optimistic at the
# slow corner than sign-off, so setup repair and the search for late bus launches aim at 40
set eco_setup_margin 40
# the timing eco reads parasitics extracted from the route stage's def, as sign-off does. with the
# routing session's own extraction it read the crossings from s_axi_aclk to clk 37 ps more optimistic
# at the fast corner than sign-off, and its hold cells aimed at 40 ps; now they aim at 10
set eco_hold_margin 10
# header inputs keep this much over the hold margin, and get a delay cell (31 ps at the slow corner) only
# where setup keeps its margin after it. the figure was the derate of the partition's own tree, about
# 13 ps of hold at the fast corner, while the views left it out (up to r13); the views hold it since r14,
# and the figure stays as extra hold margin on the header inputs until a release run without it
set header_ports {hdr_valid[*] hdr_key[*]}
set view_inside_derate 15
set hold_cell_slow_delay 31
# flat timing read the header inputs 8 to 14 ps under the flow's setup slack and 23 to 27 ps under its hold
# slack in runs r09 and r10, with views that left out the partition's variation. the views hold it since
# r14 and read every header input within 1 ps of flat timing, so these gaps now only bias the flavor
# estimate of the eco toward hold; header_flat.tcl settles each input on flat timing's own figures
set header_setup_gap 12
set header_hold_gap 25
set header_margin 10
