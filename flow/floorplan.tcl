source flow/floorplan_outline.tcl

# lane columns from each lane's own cells
set lane_area [lrepeat $lane_count 0.0]
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    lset lane_area $lane [expr {[lindex $lane_area $lane] + [scan_area $inst]}]
  }
}
set lane_widths [lmap sites $lane_sites { expr {0.0 + $sites * $site_width} }]
puts [format "floorplan: lane utilization %s%%" [join [lmap area $lane_area width $lane_widths {
  format %.2f [expr {100.0 * $area / ($width * $core_height)}] }]]]
set lane_x0 [list $core_x0 [expr {$core_x0 + [lindex $lane_widths 0]}] \
  [expr {$core_x1 - [lindex $lane_widths 2] - [lindex $lane_widths 3]}] [expr {$core_x1 - [lindex $lane_widths 3]}]]
set spine_x0 [expr {[lindex $lane_x0 1] + [lindex $lane_widths 1]}]
set spine_x1 [lindex $lane_x0 2]
set centre_x [expr {$core_x0 + $core_width / 2}]
puts [format "floorplan: lanes %s um wide, spine %.3f to %.3f um" [join $lane_widths] $spine_x0 $spine_x1]

# Each pair faces its own channel, which holds the field's bank select, its E3 register and its
# write data and address registers: bank 0 is mirrored (MY) to put its pins on its east edge,
# bank 1 keeps its pins on the west edge (R0). Neither is flipped, so the read data stays at the
# bottom, next to the E3 registers that feed band 3 and the lanes' E4 stages in the south, and
# the clock and enables stay at the top. The pairs stand apart by their two keep-outs alone.
set tag_x0 [snap [expr {($spine_x0 + $spine_x1 - $row_width) / 2}] $site_width $core_x0]
set tag_x1 [expr {$tag_x0 + $row_width}]
set tag_y [macro_y $tag_cell [expr {$core_y0 + $south_strip}]]
place_tag_row $tag_x0 $tag_y

# The key table keeps its pins on the west edge (R0), facing the mask pipeline, with address and
# controls at the top next to the north input registers and the read data lower down. It ends
# a keep-out short of the tag-state row's east end, clear of the east side strip, and leaves
# whatever height the core has beyond the routing channel as a north strip.
set key [lindex $key_macros 0]
set key_cell [$key getMaster]
set key_x [expr {$site_width * floor(($tag_x1 - $macro_keepout - [microns [$key_cell getWidth]] - $core_x0) / $site_width) + $core_x0}]
set key_y [macro_y $key_cell [expr {$tag_y + [microns [$tag_cell getHeight]] + $key_channel}]]
if {$key_y + [microns [$key_cell getHeight]] > $core_y1} { error "floorplan: the key table does not fit above the routing channel" }
place_macro -macro_name [$key getName] -location [list $key_x $key_y] -orientation $key_orient -exact

fix_macros

# Each lane is held to its column, so that its stages climb from E1 at the south pins to E10 at
# the north pins, the mask pipeline with the configuration to the spine west of the key table,
# and each lane pair's key-pipe bands to the side strip between its lanes and the macros. The
# APB slave is placed beside its pins, partly in lane 0's column.
set lane_members {}
set pipe_members {}
set key_pair_members {}
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    dict lappend lane_members $lane $inst
  } elseif {[regexp $pipe_pattern [$inst getName]]} {
    lappend pipe_members $inst
  } elseif {[regexp $key_pair_pattern [$inst getName] -> pair]} {
    dict lappend key_pair_members $pair $inst
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x0 [lindex $lane_x0 $lane]
  hold_to_region lane$lane [list $x0 $core_y0 [expr {$x0 + [lindex $lane_widths $lane]}] $core_y1] [dict get $lane_members $lane]
}
set tag_y1 [expr {$tag_y + [microns [$tag_cell getHeight]] + $macro_keepout}]
hold_to_region mask_pipeline [list $tag_x0 $tag_y1 [expr {$key_x - $macro_keepout}] $core_y1] $pipe_members

# A lane pair's key-pipe strip lies against the inner edge of its lanes, as wide as its own
# registers and gates needed at the core's utilization, because a region is closed to every other
# cell and the rest of the side strip stays with the spine's logic.
set strip_widths [lmap sites $strip_sites { expr {0.0 + $sites * $site_width} }]
for {set pair 0} {$pair < $lane_count / 2} {incr pair} {
  if {![dict exists $key_pair_members $pair]} { error "floorplan: no key-pipe band registers of lane pair $pair" }
  set area 0.0
  foreach inst [dict get $key_pair_members $pair] { set area [expr {$area + [scan_area $inst]}] }
  puts [format "floorplan: key-pipe strip %d utilization %.2f%%" $pair [expr {100.0 * $area / ([lindex $strip_widths $pair] * $core_height)}]]
}
set strip_x0 [list $spine_x0 [expr {$spine_x1 - [lindex $strip_widths 1]}]]
if {[lindex $strip_x0 0] + [lindex $strip_widths 0] > $tag_x0 - $macro_keepout || [lindex $strip_x0 1] < $tag_x1 + $macro_keepout} {
  error "floorplan: the key-pipe strips reach the tag-state row"
}
for {set pair 0} {$pair < $lane_count / 2} {incr pair} {
  set x0 [lindex $strip_x0 $pair]
  hold_to_region key_pair$pair [list $x0 $core_y0 [expr {$x0 + [lindex $strip_widths $pair]}] $core_y1] [dict get $key_pair_members $pair]
}
puts [format "floorplan: key-pipe strips %s um wide" [join $strip_widths]]

source flow/floorplan_grid.tcl

# lane l takes bits 64l+63..64l in its own column; a plaintext bit leaves north exactly above
# the point where its return bit enters south, bit indices rising from west to east
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pitch [expr {[lindex $lane_widths $lane] / 64.0}]
  for {set bit 0} {$bit < 64} {incr bit} {
    set index [expr {64 * $lane + $bit}]
    set x [on_track [expr {[lindex $lane_x0 $lane] + ($bit + 0.5) * $pitch}]]
    place_edge_pin "mc_rsp_data\[$index\]" $pin_layer_north_south $x $south_y
    place_edge_pin "fab_rsp_data\[$index\]" $pin_layer_north_south $x $north_y
  }
}
source flow/floorplan_pins.tcl

write_stage 1_floorplan
