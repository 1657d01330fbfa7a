# row of instances in R0, origins on the M5 track pitch
set instance_count 4
set instance_gap 7.680
set end_margin 7.680
set south_band 4.800
set north_band 4.800
set placement_grid 0.048

# ports on the die edges, shaped like the block's pins
set port_layer M5
set port_width 0.024
set port_length 0.300

# routing outside the blocks; M1 is left to cells, M8 and M9 to the grid
set bottom_layer M2
set top_layer M7
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set route_iterations 64
set thread_count 4

# chip straps on M8 across the row, at the feed pattern of the block's IR-drop sign-off
# (instance y in um), each crossing the blocks' M7 supply pins
set supply_pin_layer M7
set strap_layer M8
set strap_width 1.6
set strap_pitch 10.0
set vdd_strap_y {5 15 25 35 45 55 65 75 85 95}
set vss_strap_y {10 20 30 40 50 60 70 80 90}
