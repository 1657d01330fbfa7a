# requests pass north to south in the spine, west of the clock
set request [concat [bus_bits valid 1] [bus_bits ready 1] [bus_bits addr 40] [bus_bits tag 8] [bus_bits kid 6]]
set request_x1 [expr {$centre_x - 2 * $control_pin_pitch}]
set pitch [expr {($request_x1 - $tag_x0) / [llength $request]}]
set slot 0
foreach bit $request {
  set x [on_track [expr {$tag_x0 + ($slot + 0.5) * $pitch}]]
  place_edge_pin fab_req_$bit $pin_layer_north_south $x $north_y
  place_edge_pin mc_req_$bit $pin_layer_north_south $x $south_y
  incr slot
}

# return control east of the clock, tag and flags leaving north where they entered south
set slot 2
foreach bit [concat [bus_bits valid 1] [bus_bits tag 8] [bus_bits last 1] [bus_bits err 1]] {
  set x [on_track [expr {$centre_x + $slot * $control_pin_pitch}]]
  place_edge_pin mc_rsp_$bit $pin_layer_north_south $x $south_y
  place_edge_pin fab_rsp_$bit $pin_layer_north_south $x $north_y
  incr slot
}

# clock at the south centre, reset and the return ready beside it
place_edge_pin clk $pin_layer_north_south [on_track $centre_x] $south_y
place_edge_pin rst_n $pin_layer_north_south [on_track [expr {$centre_x - $control_pin_pitch}]] $south_y
place_edge_pin mc_rsp_ready $pin_layer_north_south [on_track [expr {$centre_x + $control_pin_pitch}]] $south_y

# APB on the west edge, around its middle unless the floorplan sets its lowest pin
set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
if {![info exists apb_y0]} { set apb_y0 [expr {$core_y0 + ($core_height - [llength $apb] * $west_east_pin_pitch) / 2}] }
set y $apb_y0
foreach name $apb {
  place_edge_pin $name $pin_layer_west_east $west_x [on_track $y]
  set y [expr {$y + $west_east_pin_pitch}]
}

# Scan chain k > 0 fills the k-th band of flops from the south, entering along its upper half
# and turning back east along its lower half, so its input sits just above its output at the
# band's height. Chain 0 (apb_clk) has its ports at the top.
set chains [llength [get_ports scan_in*]]
set band [expr {$core_height / ($chains - 1)}]
for {set chain 1} {$chain < $chains} {incr chain} {
  set y [expr {$core_y0 + ($chain - 0.5) * $band}]
  place_edge_pin "scan_in\[$chain\]" $pin_layer_west_east $east_x [on_track [expr {$y + $west_east_pin_pitch / 2}]]
  place_edge_pin "scan_out\[$chain\]" $pin_layer_west_east $east_x [on_track [expr {$y - $west_east_pin_pitch / 2}]]
}
set y [expr {$core_y1 - 4 * $west_east_pin_pitch}]
place_edge_pin "scan_in\[0\]" $pin_layer_west_east $east_x [on_track $y]
place_edge_pin "scan_out\[0\]" $pin_layer_west_east $east_x [on_track [expr {$y + $west_east_pin_pitch}]]
place_edge_pin scan_en $pin_layer_west_east $east_x [on_track [expr {$core_y0 + $core_height / 2 + $band / 4}]]
