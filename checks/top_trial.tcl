source flow/libraries.tcl
source $::env(TRIAL_SETTINGS)
set_thread_count $thread_count

set started [clock milliseconds]

# Every judged item prints one line. A step that cannot run fails itself and every item not
# yet judged, so that no count is ever read as zero.
set items {access overflow power_vias opens over_blocks drc}
set judged {}
set failed 0

proc judge {item passed figure} {
  lappend ::judged $item
  if {$passed} {
    puts "top trial: $item pass, $figure"
  } else {
    incr ::failed
    puts "top trial: $item FAIL, $figure"
  }
}

proc give_up {step message} {
  incr ::failed
  puts "top trial: $step FAIL, [lindex [split $message \n] 0]"
  foreach item $::items {
    if {$item ni $::judged} {
      incr ::failed
      puts "top trial: $item FAIL, not judged because $step did not run"
    }
  }
  puts "top trial: $::failed failed"
  exit 1
}

proc step {name script} {
  if {[catch {uplevel #0 $script} message]} { give_up $name $message }
}

# libraries: the kit's technology and the abstract, nothing of the block's layout
step abstract {
  set results $::env(TRIAL_RESULTS)
  set abstract $::env(TRIAL_LEF)
  file mkdir $results
  if {![file readable $abstract]} { error "no abstract at $abstract" }
  read_lef $tech_lef
  read_lef $abstract
  set db [ord::get_db]
  set tech [$db getTech]
  set master [$db findMaster $design]
  if {$master eq "NULL"} { error "$abstract holds no macro $design" }
  set dbu [$tech getDbUnitsPerMicron]
  puts "top trial: abstract $abstract, [llength [$master getMTerms]] pins"
}

proc dbu {value} { expr {round($value * $::dbu)} }
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }
proc layer {name} { $::tech findLayer $name }

# row and die
step row {
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [dbu $instance_gap]
  set pitch [expr {$width + $gap}]
  set margin [dbu $end_margin]
  set row_y [dbu $south_band]
  set die_width [expr {2 * $margin + $instance_count * $width + ($instance_count - 1) * $gap}]
  set die_height [expr {$row_y + $height + [dbu $north_band]}]
  set grid [dbu $placement_grid]
  foreach {name value} [list pitch $pitch margin $margin "south band" $row_y "north band" [dbu $north_band]] {
    if {$value % $grid} { error "$name of [microns $value] um is off the [microns $grid] um grid" }
  }

  set chip [odb::dbChip_create $db $tech]
  set block [odb::dbBlock_create $chip ${design}_trial]
  $block setDieArea [odb::Rect 0 0 $die_width $die_height]
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $bottom_layer-$top_layer

  set insts {}
  for {set k 0} {$k < $instance_count} {incr k} {
    set inst [odb::dbInst_create $block $master ime_$k]
    $inst setOrient R0
    $inst setOrigin [expr {$margin + $k * $pitch}] $row_y
    $inst setPlacementStatus FIRM
    lappend insts $inst
  }
  puts "top trial: row of $instance_count at pitch [microns $pitch] um (gap [microns $gap]), die [microns $die_width] x [microns $die_height] um,\
    bands [microns $row_y] um south and [microns [dbu $north_band]] um north"
}

# Channel c lies west of instance c, so channels 0 and n are the ends of the row.
proc channel_name {c} {
  if {$c == 0} { return "west end" }
  if {$c == $::instance_count} { return "east end" }
  return "ime_[expr {$c - 1}] to ime_$c"
}
proc channel_span {c} {
  set x0 [expr {$c == 0 ? 0 : [[[lindex $::insts [expr {$c - 1}]] getBBox] xMax]}]
  set x1 [expr {$c == $::instance_count ? $::die_width : [[[lindex $::insts $c] getBBox] xMin]}]
  list $x0 $x1
}

# tracks of a layer that keep the layer's spacing to both sides of a span
proc tracks_within {layer_name x0 x1} {
  set layer [layer $layer_name]
  set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set tracks {}
  foreach x [[$::block findTrackGrid $layer] getGridX] {
    if {$x - $margin >= $x0 && $x + $margin <= $x1} { lappend tracks $x }
  }
  return $tracks
}

# every signal pin gets a net and a port of its own
proc add_port {name net x0 y0 x1 y1} {
  set bterm [odb::dbBTerm_create $net $name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [layer $::port_layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  return $bterm
}

step ports {
  set port_half [expr {[dbu $port_width] / 2}]
  set port_depth [dbu $port_length]
  set channel_pins [lrepeat [expr {$instance_count + 1}] {}]
  set port_tracks [dict create]
  foreach x [[$block findTrackGrid [layer $port_layer]] getGridX] { dict set port_tracks $x 1 }
  set pin_boxes {}
  set edge_counts {north 0 south 0 west 0 east 0}
  set signal_nets {}
  foreach inst $insts {
    set k [lsearch $insts $inst]
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set name [[$iterm getMTerm] getName]
      set geometries [$iterm getGeometries]
      if {[llength $geometries] != 1} { error "pin $name has [llength $geometries] shapes" }
      lassign [lindex $geometries 0] pin_layer box
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$y1 == [$outline yMax]} {
        set edge north
      } elseif {$y0 == [$outline yMin]} {
        set edge south
      } elseif {$x0 == [$outline xMin]} {
        set edge west
      } elseif {$x1 == [$outline xMax]} {
        set edge east
      } else {
        error "pin $name of [$inst getName] is at no edge"
      }
      dict incr edge_counts $edge
      dict lappend pin_boxes "$k [$pin_layer getName]" [list $edge $x0 $y0 $x1 $y1]

      set net_name [$inst getName]_$name
      set net [odb::dbNet_create $block $net_name]
      $iterm connect $net
      lappend signal_nets $net
      set x [expr {($x0 + $x1) / 2}]
      if {$edge in {north south} && ![dict exists $port_tracks $x]} {
        error "pin $name of [$inst getName] at x [microns $x] um is off the $port_layer tracks"
      }
      switch $edge {
        north { add_port $net_name $net [expr {$x - $port_half}] [expr {$die_height - $port_depth}] [expr {$x + $port_half}] $die_height }
        south { add_port $net_name $net [expr {$x - $port_half}] 0 [expr {$x + $port_half}] $port_depth }
        west { lset channel_pins $k [concat [lindex $channel_pins $k] [list [list $net_name $net $edge [expr {($y0 + $y1) / 2}]]]] }
        east { lset channel_pins [expr {$k + 1}] [concat [lindex $channel_pins [expr {$k + 1}]] [list [list $net_name $net $edge [expr {($y0 + $y1) / 2}]]]] }
      }
    }
  }

  # Scan ports of the instance to the west fill the channel from its west side and APB ports
  # of the instance to the east from its east side, the highest pin nearest its own block, so
  # no two stubs of one channel cross. Ports spread evenly over the free M5 tracks.
  for {set c 0} {$c <= $instance_count} {incr c} {
    set pins [lindex $channel_pins $c]
    if {![llength $pins]} continue
    set scan [lsort -real -decreasing -index 3 [lsearch -all -inline -index 2 $pins east]]
    set apb [lsort -real -increasing -index 3 [lsearch -all -inline -index 2 $pins west]]
    set ordered [concat $scan $apb]
    set tracks [tracks_within $port_layer {*}[channel_span $c]]
    set count [llength $ordered]
    if {$count > [llength $tracks]} {
      error "channel [channel_name $c] has [llength $tracks] $port_layer tracks for $count ports"
    }
    set step_size [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $ordered $i] net_name net
      set x [lindex $tracks [expr {round($i * $step_size)}]]
      add_port $net_name $net [expr {$x - $port_half}] [expr {$die_height - $port_depth}] [expr {$x + $port_half}] $die_height
    }
  }
  puts "top trial: ports [llength $signal_nets], one for each signal pin\
    ([dict get $edge_counts north] north, [dict get $edge_counts south] south, [dict get $edge_counts west] west, [dict get $edge_counts east] east)"
}

# chip straps on M8 across the row, joined to the blocks' M7 supply pins at every crossing
step power {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  set first [[lindex $insts 0] getBBox]
  set last [[lindex $insts end] getBBox]
  $block setCoreArea [odb::Rect [$first xMin] [$first yMin] [$last xMax] [$last yMax]]
  # pdngen takes the offset from the row's lower edge to the first VDD strap's centre
  define_pdn_grid -name chip
  add_pdn_stripe -grid chip -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [lindex $vdd_strap_y 0] -spacing [expr {[lindex $vss_strap_y 0] - [lindex $vdd_strap_y 0] - $strap_width}] \
    -starts_with POWER
  define_pdn_grid -name blocks -macro -cells [list $design]
  add_pdn_connect -grid blocks -layers [list $supply_pin_layer $strap_layer]
  pdngen

  set spans {}
  foreach net_name {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} { lappend xs [$box xMin] [$box xMax] }
      }
    }
    if {![llength $xs]} { error "pdngen made no $strap_layer strap of $net_name" }
    lappend spans "[expr {[llength $xs] / 2}] $net_name (x [microns [tcl::mathfunc::min {*}$xs]] to [microns [tcl::mathfunc::max {*}$xs]] um)"
  }
  puts "top trial: straps on $strap_layer, [join $spans { and }]"
}

# Top-level obstructions over each outline on M1 to M7, open only along each pin's own
# strip on its layer, from the block edge to the pin's inner end, at the layer's spacing aside.
step obstructions {
  set forbidden {}
  set obstruction_count 0
  foreach inst $insts {
    set k [lsearch $insts $inst]
    set outline [$inst getBBox]
    foreach layer_name $obstruction_layers {
      set spacing [[layer $layer_name] getSpacing]
      set area [odb::newSetFromRect [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
      set key "$k $layer_name"
      if {[dict exists $pin_boxes $key]} {
        foreach pin [dict get $pin_boxes $key] {
          lassign $pin edge x0 y0 x1 y1
          if {$edge in {north south}} {
            set strip [odb::newSetFromRect [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
          } else {
            set strip [odb::newSetFromRect $x0 [expr {$y0 - $spacing}] $x1 [expr {$y1 + $spacing}]]
          }
          set area [odb::subtractSet $area $strip]
        }
      }
      dict set forbidden $key $area
      # A keep-out is no metal, so it asks only the least spacing. Taken for wide metal it would
      # want 0.072 um from every pin on M4 and M5, which the strips do not leave.
      foreach rect [odb::getRectangles $area] {
        set obstruction [odb::dbObstruction_create $block [layer $layer_name] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        $obstruction setMinSpacing $spacing
        incr obstruction_count
      }
    }
  }
  puts "top trial: obstructions $obstruction_count over [llength $insts] outlines on [join $obstruction_layers {, }]"
}

set built [clock milliseconds]

# access points of every pin of the blocks and every port, found before routing
step pin_access {
  set refused [catch {pin_access} message]
  set pins 0
  set blind {}
  foreach net $signal_nets {
    foreach iterm [$net getITerms] {
      incr pins
      set open 0
      foreach point [$iterm getPrefAccessPoints] { if {[$point hasAccess]} { set open 1 } }
      if {!$open} { lappend blind [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    foreach bterm [$net getBTerms] {
      incr pins
      set open 0
      foreach bpin [$bterm getBPins] {
        foreach point [$bpin getAccessPoints] { if {[$point hasAccess]} { set open 1 } }
      }
      if {!$open} { lappend blind [$bterm getName] }
    }
  }
  if {$refused && ![llength $blind]} { error $message }
  judge access [expr {$pins > 0 && ![llength $blind]}] \
    "[llength $blind] of $pins pins and ports without an access point[expr {[llength $blind] ? ", first [lindex $blind 0]" : ""}]"
}

# Overflow is read from the global route's own grid, before the detailed route clears its usage.
step global_route {
  global_route -allow_congestion -congestion_report_file $results/congestion.rpt -verbose
  set gcells [$block getGCellGrid]
  if {$gcells eq "NULL"} { error "no gcell grid after the global route" }
  set columns [llength [$gcells getGridX]]
  set rows [llength [$gcells getGridY]]
  set overflow 0
  set capacity 0
  set crowded 0
  set layers 0
  for {set level [[layer $bottom_layer] getRoutingLevel]} {$level <= [[layer $top_layer] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    incr layers
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set free [$gcells getCapacity $layer $column $row]
        set used [$gcells getUsage $layer $column $row]
        set capacity [expr {$capacity + $free}]
        if {$used > $free} {
          set overflow [expr {$overflow + $used - $free}]
          incr crowded
        }
      }
    }
  }
  if {$capacity <= 0} { error "the global route left no capacity in its grid" }
  judge overflow [expr {$overflow == 0}] "[format %.0f $overflow] tracks over capacity in $crowded of [expr {$columns * $rows}] gcells on $layers layers"
}
set global_routed [clock milliseconds]

step detailed_route {
  detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
set routed [clock milliseconds]

step write {
  write_def $results/top_trial.def
  write_verilog $results/top_trial.v
}

# power: a via at every crossing of a chip strap with a block's supply pin of its own net
step power_vias {
  set half_strap [expr {[dbu $strap_width] / 2}]
  set crossings 0
  set missing 0
  set widest_step 0.0
  foreach net_name {VDD VSS} ys [list $vdd_strap_y $vss_strap_y] {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] eq $supply_pin_layer && [[$via getTopLayer] getName] eq $strap_layer} {
          lappend vias [$box getViaXY]
        }
      }
    }
    set vias [lsort -integer -index 0 $vias]
    set sorted [lsort -real $ys]
    foreach lower [lrange $sorted 0 end-1] upper [lrange $sorted 1 end] {
      set widest_step [expr {max($widest_step, $upper - $lower)}]
    }
    foreach inst $insts {
      set origin_y [[$inst getBBox] yMin]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne $net} continue
        foreach geometry [$iterm getGeometries] {
          lassign $geometry pin_layer pin
          if {[$pin_layer getName] ne $supply_pin_layer} continue
          foreach y $ys {
            set y0 [expr {max([$pin yMin], $origin_y + [dbu $y] - $half_strap)}]
            set y1 [expr {min([$pin yMax], $origin_y + [dbu $y] + $half_strap)}]
            if {$y0 >= $y1} continue
            incr crossings
            set found 0
            set first [expr {max(0, [lsearch -integer -bisect -index 0 $vias [$pin xMin]])}]
            foreach via [lrange $vias $first end] {
              lassign $via x via_y
              if {$x > [$pin xMax]} break
              if {$x >= [$pin xMin] && $via_y >= $y0 && $via_y <= $y1} {
                set found 1
                break
              }
            }
            if {!$found} { incr missing }
          }
        }
      }
    }
  }
  judge power_vias [expr {$crossings > 0 && $missing == 0 && $widest_step <= $strap_pitch}] \
    "$missing of $crossings crossings of the $strap_layer straps with the $supply_pin_layer supply pins without a via,\
    straps of a net at most [format %.1f $widest_step] um apart"
}

# metal of a net's wire, one group for each segment or via: {group layer x0 y0 x1 y1}
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set group 0
  while {[$shapes next $shape]} {
    incr group
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list $group [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } else {
      set box [$shape getBox]
      lappend boxes [list $group [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# A net is whole when its pin, its port and all its metal form one piece.
proc net_is_whole {net boxes} {
  set pieces {}
  foreach box $boxes {
    lassign $box group layer_name
    dict lappend pieces wire$group [list $layer_name {*}[lrange $box 2 end]]
  }
  set terms {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend pieces pin[$iterm getId] [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terms pin[$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pieces port[$bterm getId] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terms port[$bterm getId]
  }
  set reached [list [lindex $terms 0]]
  set frontier $reached
  while {[llength $frontier]} {
    set next {}
    foreach piece $frontier {
      foreach {other shapes} $pieces {
        if {$other in $reached} continue
        set joined 0
        foreach shape [dict get $pieces $piece] {
          foreach candidate $shapes {
            if {[lindex $shape 0] eq [lindex $candidate 0] && [touch [lrange $shape 1 end] [lrange $candidate 1 end]]} {
              set joined 1
              break
            }
          }
          if {$joined} break
        }
        if {$joined} {
          lappend reached $other
          lappend next $other
        }
      }
    }
    set frontier $next
  }
  foreach term $terms { if {$term ni $reached} { return 0 } }
  return 1
}

# opens and wires over the blocks, net by net
step wiring {
  set open {}
  set intrusions 0
  set intruders {}
  set net_boxes {}
  foreach net $signal_nets {
    set boxes [wire_boxes $net]
    dict set net_boxes [$net getName] $boxes
    if {![net_is_whole $net $boxes]} { lappend open [$net getName] }
    foreach box $boxes {
      lassign $box group layer_name x0 y0 x1 y1
      if {$layer_name ni $obstruction_layers} continue
      foreach inst $insts {
        set outline [$inst getBBox]
        if {$x1 <= [$outline xMin] || $x0 >= [$outline xMax] || $y1 <= [$outline yMin] || $y0 >= [$outline yMax]} continue
        set inside [odb::andSet [odb::newSetFromRect $x0 $y0 $x1 $y1] [dict get $forbidden "[lsearch $insts $inst] $layer_name"]]
        if {[llength [odb::getRectangles $inside]]} {
          incr intrusions
          lappend intruders [$net getName]
        }
      }
    }
  }
  judge opens [expr {![llength $open]}] \
    "[llength $open] of [llength $signal_nets] nets open[expr {[llength $open] ? ", first [lindex $open 0]" : ""}]"
  set intruders [lsort -unique $intruders]
  judge over_blocks [expr {$intrusions == 0}] \
    "$intrusions wire shapes of [llength $intruders] nets inside an outline outside the pin strips[expr {$intrusions ? ", first [lindex $intruders 0]" : ""}]"
}

# the router's own rule check on the final top
step drc {
  file delete $results/drc.rpt
  drt::check_drc -output_file $results/drc.rpt
  set file [open $results/drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL" && [$category getMarkerCount] != $markers} {
    error "the rule check stored [$category getMarkerCount] markers and reported $markers"
  }
  judge drc [expr {$markers == 0}] "$markers markers of the rule check, in $results/drc.rpt"
}

# Channel use: at each channel's worst horizontal cut, the signal wires that cross it on each
# vertical layer against the layer's tracks that keep their spacing to both sides.
proc worst_cut {intervals y0 y1} {
  set events {}
  dict for {net spans} $intervals {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      set low [expr {max($low, $y0)}]
      set high [expr {min($high, $y1)}]
      if {$low >= $high} continue
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged [list $low $high]
      }
    }
    foreach span $merged {
      lappend events [list [lindex $span 0] 1] [list [lindex $span 1] -1]
    }
  }
  set count 0
  set worst 0
  set worst_y $y0
  foreach event [lsort -integer -index 0 [lsort -integer -index 1 $events]] {
    incr count [lindex $event 1]
    if {$count > $worst} {
      set worst $count
      set worst_y [lindex $event 0]
    }
  }
  list $worst $worst_y
}

step channels {
  set vertical {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
        && [$layer getRoutingLevel] <= [[layer $top_layer] getRoutingLevel]} {
      lappend vertical [$layer getName]
    }
  }
  set outline [[lindex $insts 0] getBBox]
  set row "top trial: %-14s %-5s %8s %5s %7s %5s"
  puts "top trial: channel use, signal wires across the worst horizontal cut of each channel"
  puts [format $row channel layer "cut y" used tracks free]
  set used_by_layer {}
  set tracks_by_layer {}
  for {set c 0} {$c <= $instance_count} {incr c} {
    lassign [channel_span $c] x0 x1
    set all {}
    set channel_tracks 0
    foreach layer_name $vertical {
      set intervals {}
      dict for {net_name boxes} $net_boxes {
        foreach box $boxes {
          lassign $box group box_layer bx0 by0 bx1 by1
          if {$box_layer eq $layer_name && $bx1 > $x0 && $bx0 < $x1} {
            dict lappend intervals $net_name [list $by0 $by1]
            dict lappend all $net_name [list $by0 $by1]
          }
        }
      }
      lassign [worst_cut $intervals [$outline yMin] [$outline yMax]] used y
      if {[[layer $layer_name] getRoutingLevel] < [[layer $bottom_layer] getRoutingLevel] && $used == 0} continue
      set tracks [llength [tracks_within $layer_name $x0 $x1]]
      incr channel_tracks $tracks
      dict incr used_by_layer $layer_name $used
      dict incr tracks_by_layer $layer_name $tracks
      puts [format $row [channel_name $c] $layer_name [expr {$used ? [microns $y] : "-"}] $used $tracks [expr {$tracks - $used}]]
    }
    lassign [worst_cut $all [$outline yMin] [$outline yMax]] used y
    dict incr used_by_layer all $used
    dict incr tracks_by_layer all $channel_tracks
    puts [format $row [channel_name $c] all [expr {$used ? [microns $y] : "-"}] $used $channel_tracks [expr {$channel_tracks - $used}]]
  }
  dict for {layer_name used} $used_by_layer {
    set tracks [dict get $tracks_by_layer $layer_name]
    puts [format $row total $layer_name "" $used $tracks [expr {$tracks - $used}]]
  }
}

puts [format "top trial: runtime %.1f s, of which build %.1f s, pin access and global route %.1f s, detailed route %.1f s, checks %.1f s" \
  [expr {([clock milliseconds] - $started) / 1000.0}] [expr {($built - $started) / 1000.0}] [expr {($global_routed - $built) / 1000.0}] \
  [expr {($routed - $global_routed) / 1000.0}] [expr {([clock milliseconds] - $routed) / 1000.0}]]
puts "top trial: $failed failed"
exit [expr {$failed > 0}]
