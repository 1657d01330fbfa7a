source flow/floorplan_outline.tcl

# columns east of the spine: lane 0, a clock channel, the key-pipe bands, lane 1
set lane_widths [lmap sites $lane_sites { expr {$sites * $site_width} }]
set band_width [expr {$band_sites * $site_width}]
set channel_width [expr {$channel_sites * $site_width}]
set spine_x0 $core_x0
set spine_x1 [expr {$core_x0 + ($core_sites - [tcl::mathop::+ {*}$lane_sites] - $band_sites - $channel_sites) * $site_width}]
set band_x0 [expr {$spine_x1 + [lindex $lane_widths 0] + $channel_width}]
set lane_x0 [list $spine_x1 [expr {$band_x0 + $band_width}]]
set centre_x [expr {$core_x0 + $core_width / 2}]

# Each half-beat register bit stands with the lane that takes it at the south pins or hands it
# to the north pins: bits 63:0 with lane 0, bits 127:64 with lane 1.
set lane_members {}
set pipe_members {}
set band_members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $lane_pattern $name -> lane]} {
    dict lappend lane_members $lane $inst
  } elseif {[regexp $half_pattern $name -> register bit]} {
    dict lappend lane_members [expr {$bit / 64}] $inst
  } elseif {[regexp $pipe_pattern $name]} {
    lappend pipe_members $inst
  } elseif {[regexp $band_pattern $name]} {
    lappend band_members $inst
  }
}
# The upper half's multiplexer into each lane bit stands with that bit's register in the lane's
# column, not in the spine with the rest of the tag state.
proc lane_path_cells {inst} {
  set found {}
  set front [list $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {[$load isOutputSignal] || [[$other getMaster] isSequential] || ![regexp $::half_mux_pattern [$other getName]]} continue
          if {$other ni $found} { lappend found $other; lappend next $other }
        }
      }
    }
    set front $next
  }
  return $found
}
foreach lane [dict keys $lane_members] {
  foreach inst [dict get $lane_members $lane] {
    if {[regexp {upper_block} [$inst getName]]} { dict lappend lane_members $lane {*}[lane_path_cells $inst] }
  }
}

proc column_utilization {members width} {
  set area 0.0
  foreach inst $members { set area [expr {$area + [scan_area $inst]}] }
  format %.2f [expr {100.0 * $area / ($width * $::core_height)}]
}
puts [format "floorplan: spine %.3f to %.3f um, lanes %s um wide, bands %.3f um wide at %.3f um" $spine_x0 $spine_x1 [join $lane_widths] $band_width $band_x0]
puts "floorplan: lane utilization [column_utilization [dict get $lane_members 0] [lindex $lane_widths 0]]\
  [column_utilization [dict get $lane_members 1] [lindex $lane_widths 1]]%,\
  bands [column_utilization $band_members $band_width]%"

# The tag-state row stands at the south of the spine against lane 0, a keep-out from its column,
# so that the read data at the macros' bottom edge meets the E3 registers, the bands and the lanes'
# E4 stages over the shortest distance. The pairs face their channels as in the released part.
set tag_x1 [expr {$spine_x1 - $macro_keepout}]
set tag_x0 [expr {$core_x0 + $site_width * floor(($tag_x1 - $row_width - $core_x0) / $site_width)}]
set tag_x1 [expr {$tag_x0 + $row_width}]
set tag_y [macro_y $tag_cell [expr {$core_y0 + $south_strip}]]
place_tag_row $tag_x0 $tag_y

# The released stack of key table over tag-state row is taller than this core. The key table
# stands in the north-west corner instead, mirrored so that its pins face east into the mask
# pipeline, with address and controls at the top next to the north input registers.
set key [lindex $key_macros 0]
set key_cell [$key getMaster]
set key_x $core_x0
set key_height [microns [$key_cell getHeight]]
set key_y [macro_y $key_cell [expr {$core_y1 - $macro_keepout - $key_height}]]
if {$key_y + $key_height > $core_y1} { set key_y [expr {$key_y - $pin_track_pitch}] }
set key_x1 [expr {$key_x + [microns [$key_cell getWidth]]}]
if {$key_x1 + 2 * $macro_keepout > $tag_x0 && $key_y - $macro_keepout < $tag_y + [microns [$tag_cell getHeight]] + $macro_keepout} {
  error "floorplan: the key table's keep-out meets the tag-state row's"
}
place_macro -macro_name [$key getName] -location [list $key_x $key_y] -orientation $key_orient -exact
puts [format "floorplan: tag-state row %.3f to %.3f um, key table at %.3f %.3f um" $tag_x0 $tag_x1 $key_x $key_y]

fix_macros

# lanes and bands in their columns, the mask pipeline with the configuration east of the key table,
# clear of a strip along lane 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set x0 [lindex $lane_x0 $lane]
  hold_to_region lane$lane [list $x0 $core_y0 [expr {$x0 + [lindex $lane_widths $lane]}] $core_y1] [dict get $lane_members $lane]
}
hold_to_region key_pair0 [list $band_x0 $core_y0 [expr {$band_x0 + $band_width}] $core_y1] $band_members
set tag_y1 [expr {$tag_y + [microns [$tag_cell getHeight]] + $macro_keepout}]
hold_to_region mask_pipeline [list [expr {$key_x1 + $macro_keepout}] $tag_y1 [expr {$spine_x1 - $pipe_strip}] $core_y1] $pipe_members

source flow/floorplan_grid.tcl

# Lane l takes bits 64l+63..64l of each half beat. In its column the two halves' bits alternate,
# bit b of the lower half beside bit b of the upper half, because the lane's input multiplexer
# and its output take both. A plaintext bit leaves north exactly above the point where its
# return bit enters south, and each half's bit indices rise from west to east.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set pitch [expr {[lindex $lane_widths $lane] / 128.0}]
  for {set slot 0} {$slot < 128} {incr slot} {
    set index [expr {64 * $lane + $slot / 2 + 128 * ($slot % 2)}]
    set x [on_track [expr {[lindex $lane_x0 $lane] + ($slot + 0.5) * $pitch}]]
    place_edge_pin "mc_rsp_data\[$index\]" $pin_layer_north_south $x $south_y
    place_edge_pin "fab_rsp_data\[$index\]" $pin_layer_north_south $x $north_y
  }
}

set apb_y0 [expr {$core_y0 + $apb_pin_offset}]
source flow/floorplan_pins.tcl

write_stage 1_floorplan
