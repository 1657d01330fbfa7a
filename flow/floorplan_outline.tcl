source flow/libraries.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $::env(FLOORPLAN_SETTINGS)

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


# regions are inclusive: buffers that later steps add may stand in them too
proc hold_to_region {name box members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
}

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

proc bus_bits {name width} {
  if {$width == 1} { return [list $name] }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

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

set tag_cell [$db findMaster $tag_master]
set tag_width [microns [$tag_cell getWidth]]
set pair_width [expr {2 * $tag_width + $tag_channel}]
set row_width [expr {[llength $tag_pair_order] * $pair_width + ([llength $tag_pair_order] - 1) * $tag_pair_gap}]

proc place_tag_row {x y} {
  global tag_pair_order tag_orient tag_macros tag_width tag_channel tag_pair_gap
  foreach kind $tag_pair_order {
    foreach bank {0 1} orient $tag_orient {
      place_macro -macro_name [[dict get $tag_macros $kind $bank] getName] -location [list $x $y] -orientation $orient -exact
      set x [expr {$x + $tag_width + $tag_channel * ($bank == 0)}]
    }
    set x [expr {$x + $tag_pair_gap}]
  }
}

# macros stay fixed through placement, each inside its cell keep-out
proc fix_macros {} {
  global tag_macros key_macros macro_keepout dbu
  set macros $key_macros
  dict for {kind banks} $tag_macros { lappend macros {*}[dict values $banks] }
  set keepout [expr {round($macro_keepout * $dbu)}]
  foreach macro $macros {
    $macro setPlacementStatus FIRM
    odb::dbBox_create $macro $keepout $keepout $keepout $keepout
  }
}
