# The core, the lane columns and the key-pipe strips keep the sizes that the scan-inserted netlist
# of the frozen RTL set at 53% utilization, each column as wide as its own cells needed. Every
# speed grade is then the same drop-in part, whatever area its own synthesis takes.
set utilization 0.53
set aspect_ratio 2.0
set core_rows 348
set core_sites 3480
set core_margin_y 1.08
set core_margin_x [expr {$aspect_ratio * $core_margin_y}]

# lane columns
set lane_count 4
set lane_pattern {^g_lane\\?\[([0-9]+)\\?\]\.}
set lane_sites {326 325 326 326}

# tag-state row of facing pairs along the south of the spine, bank 0 west of its channel
set tag_master fakeregfile_128x64
set tag_pattern {\.g_bank\\?\[([01])\\?\]\.u_([a-z0-9]+)\.}
set tag_pair_order {k0 mask k1}
set tag_orient {MY R0}
set tag_channel 8.0
set tag_pair_gap 4.0
set south_strip 6.0

# key table in the east of the spine, above a routing channel over the tag-state row
set key_master fakeram7_64x256
set key_orient R0
set key_channel 5.45

# region of the mask pipeline and the configuration registers
set pipe_pattern {^u_(mask_pipe|cfg)\.}

# key-pipe band registers of each lane pair, west pair 0 and east pair 1
set key_pair_pattern {^u_key_pipe\.g_pair\\?\[([01])\\?\]\.}
set strip_sites {71 71}

# cell keep-out around every macro
set macro_keepout 2.0

# taps
set tap_distance 25

# pins
set pin_layer_north_south M5
set pin_layer_west_east M4
set pin_width 0.024
set pin_length 0.3
set pin_track_pitch 0.048
set pin_track_offset 0.012
set west_east_pin_pitch 0.48
set control_pin_pitch 0.96
# each bus rises from west to east as a whole
set pin_order_slice 256

# power grid, its top straps the block's supply pins
set top_supply_layer M7
set strap_pitch 5.4
set top_strap_pitch 10.0
set top_strap_offset 2.5
set via67_cut_pitch {0.078 0.078}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7
