# The core and the columns keep the sizes that the derivative's scan-inserted netlist set at 53%
# utilization, each column as wide as its own cells needed.
set utilization 0.53
set aspect_ratio 2.0
set core_rows 313
set core_sites 3130
set core_margin_y 1.08
set core_margin_x [expr {$aspect_ratio * $core_margin_y}]

# lane columns east of the spine, the key-pipe band column between them
set lane_count 2
set lane_pattern {^g_lane\\?\[([0-9]+)\\?\]\.}
set lane_sites {389 391}
set band_sites 80

# The tree builder puts no buffer inside a region, so a channel between lane 0 and the bands and a
# strip between the mask pipeline and lane 0 stay free for the lanes' leaf buffers.
set channel_sites 18
set pipe_strip 4.0
# The band column also holds the clock gates of both half-beat registers and the tag state's
# half-beat controls, which reach across both lanes: a cell outside every column cannot be
# legalized into one, and the gates would stay far from their registers.
set band_pattern {^(u_key_pipe\.g_pair\\?\[0\\?\]\.|g_two\.u_lower_gate\.|u_tag_state\.(u_e1_gate\.|valid_e1\$|g_two\.upper_e[1-3]_q\$))}

# half-beat registers at the south and north pins, each bit with the lane that it feeds or leaves
set half_pattern {^(u_tag_state\.g_two\.upper_block|g_two\.lower_block)\\?\[([0-9]+)\\?\]}
set half_mux_pattern {^u_tag_state\.}

# tag-state row of facing pairs along the south of the spine, against lane 0
set tag_master fakeregfile_128x64
set tag_pattern {\.g_bank\\?\[([01])\\?\]\.u_([a-z0-9]+)\.}
set tag_pair_order {k0 mask k1}
set tag_orient {MY R0}
set tag_channel 8.0
set tag_pair_gap 4.0
set south_strip 6.0

# key table in the north-west corner of the spine, pins east
set key_master fakeram7_64x256
set key_orient MY

# region of the mask pipeline and the configuration registers
set pipe_pattern {^u_(mask_pipe|cfg)\.}

# cell keep-out around every macro
set macro_keepout 2.0

# taps
set tap_distance 25

# pins; APB below the key table
set pin_layer_north_south M5
set pin_layer_west_east M4
set pin_width 0.024
set pin_length 0.3
set pin_track_pitch 0.048
set pin_track_offset 0.012
set west_east_pin_pitch 0.384
set control_pin_pitch 0.96
# each 64-bit slice of a bus rises from west to east, a lane holding two slices
set pin_order_slice 64
set apb_pin_offset 1.0

# power grid, its top straps the block's supply pins
set top_supply_layer M7
set strap_pitch 5.4
set top_strap_pitch 10.0
set top_strap_offset 2.5
set via67_cut_pitch {0.078 0.078}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
