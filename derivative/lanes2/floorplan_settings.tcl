source flow/floorplan_settings.tcl

# The core and the columns keep the sizes that the derivative's scan-inserted netlist set at 53%
# utilization, each column as wide as its own cells needed.
set core_rows 313
set core_sites 3130

# lane columns east of the spine, the key-pipe band column between them
set lane_count 2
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

# key table in the north-west corner of the spine, pins east
set key_orient MY

# pins; APB below the key table, each 64-bit slice of a bus rising from west to east
set west_east_pin_pitch 0.384
set apb_pin_offset 1.0
set pin_order_slice 64
