source flow/libraries.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/floorplan_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value grid {offset 0.0}} { expr {$offset + round(($value - $offset) / $grid) * $grid} }

# area of the netlist as it stands after the scan swap
proc scan_area {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$::db findMaster $twin] }
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set cell_area 0.0
foreach inst [$block getInsts] { set cell_area [expr {$cell_area + [scan_area $inst]}] }

# core of whole rows and sites, exactly twice as wide as high
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# macros by master, their roles by name
set tag_macros {}
set key_macros {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tag_master} {
    if {![regexp $tag_pattern [$inst getName] -> bank kind] || [lsearch $tag_pair_order $kind] < 0} {
      error "floorplan: no bank and field in the name of [$inst getName]"
    }
    dict set tag_macros $kind $bank $inst
  }
  if {$name eq $key_master} { lappend key_macros $inst }
}
if {[lsort [dict keys $tag_macros]] ne [lsort $tag_pair_order] || [llength $key_macros] != 1
    || [lsearch -not [lmap banks [dict values $tag_macros] { dict size $banks }] 2] >= 0} {
  error "floorplan: expected the $tag_master pairs $tag_pair_order and one $key_master"
}

# the chosen orientations keep the pins' heights, so a macro is on the M4 tracks when its lowest pin is
proc lowest_pin_centre {master} {
  set lowest ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$lowest eq "" || $y < $lowest} { set lowest $y }
      }
    }
  }
  return $lowest
}
proc macro_y {master y} { snap $y $::pin_track_pitch [expr {$::pin_track_offset - [lowest_pin_centre $master]}] }

# Each pair faces its own channel, which holds the field's bank select, its E3 register and its
# write data and address registers: bank 0 is mirrored (MY) to put its pins on its east edge,
# bank 1 keeps its pins on the west edge (R0). Neither is flipped, so the read data stays at the
# bottom, next to the E3 registers that feed band 3 and the lanes' E4 stages in the south, and
# the clock and enables stay at the top. The pairs stand apart by their two keep-outs alone.
set tag_cell [$db findMaster $tag_master]
set tag_width [microns [$tag_cell getWidth]]
set pair_width [expr {2 * $tag_width + $tag_channel}]
set row_width [expr {[llength $tag_pair_order] * $pair_width + ([llength $tag_pair_order] - 1) * $tag_pair_gap}]
set tag_x0 [snap [expr {($spine_x0 + $spine_x1 - $row_width) / 2}] $site_width $core_x0]
set tag_x1 [expr {$tag_x0 + $row_width}]
set tag_y [macro_y $tag_cell [expr {$core_y0 + $south_strip}]]
set x $tag_x0
foreach kind $tag_pair_order {
  foreach bank {0 1} orient $tag_orient {
    place_macro -macro_name [[dict get $tag_macros $kind $bank] getName] -location [list $x $tag_y] -orientation $orient -exact
    set x [expr {$x + $tag_width + $tag_channel * ($bank == 0)}]
  }
  set x [expr {$x + $tag_pair_gap}]
}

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

# macros stay fixed through placement, each inside its cell keep-out
set macros [list $key]
dict for {kind banks} $tag_macros { lappend macros {*}[dict values $banks] }
set keepout [expr {round($macro_keepout * $dbu)}]
foreach macro $macros {
  $macro setPlacementStatus FIRM
  odb::dbBox_create $macro $keepout $keepout $keepout $keepout
}

# Each lane is held to its column, so that its stages climb from E1 at the south pins to E10 at
# the north pins, the mask pipeline with the configuration to the spine west of the key table,
# and each lane pair's key-pipe bands to the side strip between its lanes and the macros. The
# regions are inclusive: buffers that later steps add, and the APB slave beside its pins, may
# stand in them too.
proc hold_to_region {name box members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
}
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

# taps, also at both ends of the short rows in the channels
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer $top_supply_layer -width 0.544 -spacing [expr {$top_strap_pitch / 2 - 0.544}] \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $top_supply_layer] -cut_pitch $via67_cut_pitch

# the core's M5 straps cross every macro, where they pick up its M4 supply pins
define_pdn_grid -name macros -macro -cells [list $tag_master $key_master] \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# pins
proc place_edge_pin {name layer x y} {
  global pin_width pin_length
  if {$layer eq $::pin_layer_north_south} { set size [list $pin_width $pin_length] } else { set size [list $pin_length $pin_width] }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set inset [expr {$pin_length / 2}]
set south_y $inset
set north_y [expr {$die_height - $inset}]
set west_x $inset
set east_x [expr {$die_width - $inset}]
proc on_track {value} { snap $value $::pin_track_pitch $::pin_track_offset }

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

proc bus_bits {name width} {
  if {$width == 1} { return [list $name] }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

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

# APB on the west edge, around its middle
set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] \
  [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32] apb_pready apb_pslverr]
set y [expr {$core_y0 + ($core_height - [llength $apb] * $west_east_pin_pitch) / 2}]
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

write_stage 1_floorplan
