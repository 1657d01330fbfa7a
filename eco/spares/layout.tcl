source flow/corners.tcl
read_corner_stage $::env(ECO_START) $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
reserve_macro_pin_edges $pin_strip $pin_strip_layers $pin_strip_adjustment
global_route -start_incremental

proc spares_fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

# how each configuration packs its clusters (see the settings file)
source eco/spares/settings.tcl
if {![info exists ::env(ECO_CONFIG)] || ![dict exists $spare_packing $::env(ECO_CONFIG)]} {
  spares_fail "no packing set for configuration [expr {[info exists ::env(ECO_CONFIG)] ? $::env(ECO_CONFIG) : {(none)}}] in eco/spares/settings.tcl"
}
set packing [dict get $spare_packing $::env(ECO_CONFIG)]
if {$packing ni {nearest tracks}} { spares_fail "packing $packing is neither nearest nor tracks" }
puts "spares: $::env(ECO_CONFIG) packs its clusters by $packing"

# cluster mix: a name within the cluster, the cell, and the inputs that go to the tie net
set spare_mix {
  inv0   INVx2_ASAP7_75t_L   {A}
  inv1   INVx2_ASAP7_75t_L   {A}
  nand0  NAND2x1_ASAP7_75t_L {A B}
  nand1  NAND2x1_ASAP7_75t_L {A B}
  nor0   NOR2x1_ASAP7_75t_L  {A B}
  nor1   NOR2x1_ASAP7_75t_L  {A B}
  and    AND2x2_ASAP7_75t_L  {A B}
  or     OR2x2_ASAP7_75t_L   {A B}
  aoi22  AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  oai22  OAI22x1_ASAP7_75t_L {A1 A2 B1 B2}
  xor    XOR2x1_ASAP7_75t_L  {A B}
  buf    BUFx4_ASAP7_75t_L   {A}
  hold   HB1xp67_ASAP7_75t_L {A}
  flop   SDFHx1_ASAP7_75t_L  {D SI SE CLK}
}
set tie_master TIELOx1_ASAP7_75t_L
set physical_pattern {^(FILLER|DECAP|TAPCELL)}
set fill_pattern {^(FILLER|DECAP)}

# Reach rule: every placed standard cell has a whole cluster within 15 um, Manhattan, centre to
# centre. A cluster's reach is what is left of that after its own spread and the 0.5 um binning
# of the cells; the placed layout is measured exactly at the end.
set reach [expr {15.0 * $dbu}]
set bin [expr {0.5 * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the unit that a cell belongs to, from its hierarchical name
proc unit_of {name} {
  if {[regexp {^([^.]+)\.} $name -> unit]} { return [string map {\\ {}} $unit] }
  return ""
}

set masters [dict create]
foreach {label master inputs} $spare_mix {
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { spares_fail "no cell $master" }
  dict set masters $label $cell_master
}
set tie [$db findMaster $tie_master]
if {$tie eq "NULL"} { spares_fail "no cell $tie_master" }
dict set masters tie $tie
set order [lsort -integer -decreasing -index 1 [lmap label [dict keys $masters] { list $label [[dict get $masters $label] getWidth] }]]
set tied_pins [dict create]
foreach {label master inputs} $spare_mix { dict set tied_pins $label $inputs }

# rows, and the instances of each row in buckets of 2 um, for the free runs of a window
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box xMax]]
}
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set bucket [expr {2 * $dbu}]
set taken [dict create]
set macro_boxes {}

# Packing by tracks: the M2 wires and via pads of the routed nets, by M2 track and 2 um bucket. A
# spare input over which every M2 track is taken at its x makes the router move a neighbour's wire.
# A pad reaches 5 nm past an 18 nm pin, its M2 segment needs 9 nm more for the minimum size, and
# the end-to-end spacing is 31 nm, so a wire within 45 nm of the pin's edge takes the track.
set m2_busy [dict create]
set m2_margin 45
if {$packing eq "tracks"} {
  set m2_layer [[$db getTech] findLayer M2]
  set m2_track_ys [lsort -integer -unique [[$block findTrackGrid $m2_layer] getGridY]]
  proc m2_add {x0 y0 x1 y1} {
    global m2_busy m2_track_ys bucket
    foreach ty $m2_track_ys {
      if {$ty <= $y0} continue
      if {$ty >= $y1} break
      for {set b [expr {$x0 / $bucket}]} {$b <= $x1 / $bucket} {incr b} { dict lappend m2_busy [list $ty $b] [list $x0 $x1] }
    }
  }
  set shape [odb::dbShape]
  set shape_itr [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
      if {[$shape isVia]} {
        set tech_via [$shape getTechVia]
        if {$tech_via eq "NULL"} continue
        set via_box [$tech_via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$tech_via getBoxes] {
          if {[$box getTechLayer] ne $m2_layer} continue
          m2_add [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        }
      } elseif {[$shape getTechLayer] eq $m2_layer} {
        m2_add [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  puts "spares: [dict size $m2_busy] M2 track buckets hold routed wires"
}

# the M1 shapes of the tied pins of each label, and of the tie cell's output
set pin_boxes [dict create]
foreach {label master inputs} [concat $spare_mix [list tie $tie_master {L}]] {
  set boxes {}
  foreach pin $inputs {
    foreach mpin [[[dict get $masters $label] findMTerm $pin] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M1"} continue
        lappend boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  dict set pin_boxes $label $boxes
}

# How much a cell at a place and orientation blocks: over each tied pin, the share of the M2 tracks
# that routed wires take at the pin's x.
proc blocking {label x row_y orient} {
  global pin_boxes m2_busy m2_track_ys m2_margin bucket row_height masters
  set cost 0.0
  set cell_width [[dict get $masters $label] getWidth]
  foreach box [dict get $pin_boxes $label] {
    lassign $box bx0 by0 bx1 by1
    if {$orient in {MX R180}} { lassign [list [expr {$row_height - $by1}] [expr {$row_height - $by0}]] by0 by1 }
    if {$orient in {MY R180}} { lassign [list [expr {$cell_width - $bx1}] [expr {$cell_width - $bx0}]] bx0 bx1 }
    set x0 [expr {$x + $bx0 - $m2_margin}]
    set x1 [expr {$x + $bx1 + $m2_margin}]
    # a via's pad, 18 nm high, must lie on the pin
    set y0 [expr {$row_y + $by0 + 9}]
    set y1 [expr {$row_y + $by1 - 9}]
    set tracks 0
    set taken 0
    foreach ty $m2_track_ys {
      if {$ty < $y0} continue
      if {$ty > $y1} break
      incr tracks
      set busy 0
      for {set b [expr {$x0 / $bucket}]} {$b <= $x1 / $bucket && !$busy} {incr b} {
        if {![dict exists $m2_busy [list $ty $b]]} continue
        foreach span [dict get $m2_busy [list $ty $b]] {
          if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} { set busy 1; break }
        }
      }
      incr taken $busy
    }
    if {$tracks > 0} { set cost [expr {$cost + double($taken) / $tracks}] }
  }
  return $cost
}

proc take {row_y x0 x1 inst} {
  global taken bucket
  for {set b [expr {$x0 / $bucket}]} {$b <= ($x1 - 1) / $bucket} {incr b} { dict lappend taken [list $row_y $b] [list $x0 $x1 $inst] }
}

proc release {row_y x0 x1 inst} {
  global taken bucket
  for {set b [expr {$x0 / $bucket}]} {$b <= ($x1 - 1) / $bucket} {incr b} {
    set key [list $row_y $b]
    dict set taken $key [lsearch -all -inline -not -index 2 -exact [dict get $taken $key] $inst]
  }
}

proc free_runs {window} {
  global rows taken bucket macro_boxes fill_pattern
  lassign $window wx0 wy0 wx1 wy1
  set runs {}
  set fill {}
  foreach row $rows {
    lassign $row row_y row_top orient site origin row_right
    if {$row_y < $wy0 || $row_top > $wy1 || $row_right <= $wx0 || $origin >= $wx1} continue
    set left [expr {max($origin, $origin + $site * int(ceil(double($wx0 - $origin) / $site)))}]
    set right [expr {min($row_right, $origin + $site * int(floor(double($wx1 - $origin) / $site)))}]
    if {$right <= $left} continue
    set spans {}
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 > $row_y && $y0 < $row_top && $x1 > $left && $x0 < $right} { lappend spans [list $x0 $x1] }
    }
    set seen {}
    for {set b [expr {$left / $bucket}]} {$b <= ($right - 1) / $bucket} {incr b} {
      if {![dict exists $taken [list $row_y $b]]} continue
      foreach item [dict get $taken [list $row_y $b]] {
        lassign $item x0 x1 inst
        if {$x1 <= $left || $x0 >= $right || [dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {$x0 >= $left && $x1 <= $right && [regexp $fill_pattern [[$inst getMaster] getName]]} {
          lappend fill $inst
          continue
        }
        lappend spans [list $x0 $x1]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} { lappend runs [list $row_y $orient $x [expr {min($x0, $right)}] $site] }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} { lappend runs [list $row_y $orient $x $right $site] }
  }
  list $runs $fill
}

# A cluster at a point: its cells, widest first, take the free sites nearest the point in a
# window whose fill would be removed. Gives the spots, the farthest cell centre from the point,
# and the fill, or nothing when the cells do not fit.
proc pack {sx sy half} {
  global order row_height
  lassign [free_runs [list [expr {$sx - $half}] [expr {$sy - $half}] [expr {$sx + $half}] [expr {$sy + $half}]]] runs fill
  set spots {}
  set spread 0
  foreach item $order {
    lassign $item label width
    set best ""
    set best_cost 1e18
    set run_index 0
    foreach run $runs {
      lassign $run row_y orient x0 x1 step
      if {$x1 - $x0 >= $width} {
        set x [expr {$x0 + $step * round(double(min(max($sx - $width / 2, $x0), $x1 - $width) - $x0) / $step)}]
        set cost [expr {abs($x + $width / 2 - $sx) + abs($row_y + $row_height / 2 - $sy)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $run_index $x]
        }
      }
      incr run_index
    }
    if {$best eq ""} { return {} }
    lassign $best run_index x
    lassign [lindex $runs $run_index] row_y orient x0 x1 step
    lappend spots $label $row_y $orient $x
    set spread [expr {max($spread, $best_cost)}]
    set runs [lreplace $runs $run_index $run_index [list $row_y $orient $x0 $x $step] [list $row_y $orient [expr {$x + $width}] $x1 $step]]
  }
  list $spots $spread $fill
}

# The same packing by tracks: no cell farther from the point than a cap, and each at the place and
# orientation within the cap (the sites are symmetric in x, so a cell may be mirrored) that blocks
# the fewest M2 tracks over its tied pins, weighed at 5 um a track against distance.
set block_weight [expr {5.0 * $dbu}]
proc pack_by_tracks {sx sy half cap} {
  global order row_height block_weight
  lassign [free_runs [list [expr {$sx - $half}] [expr {$sy - $half}] [expr {$sx + $half}] [expr {$sy + $half}]]] runs fill
  set spots {}
  set spread 0
  set blocked 0.0
  foreach item $order {
    lassign $item label width
    set best ""
    set best_cost 1e18
    set run_index 0
    foreach run $runs {
      lassign $run row_y orient x0 x1 step
      set dy [expr {abs($row_y + $row_height / 2 - $sy)}]
      set room [expr {$cap - $dy}]
      if {$x1 - $x0 >= $width && $room >= 0} {
        set first [expr {$x0 + $step * int(ceil(double(max($x0, $sx - $room - $width / 2) - $x0) / $step))}]
        for {set x $first} {$x + $width <= $x1 && $x + $width / 2 - $sx <= $room} {incr x $step} {
          set distance [expr {abs($x + $width / 2 - $sx) + $dy}]
          if {$distance > $cap} continue
          foreach flip [dict get {R0 {R0 MY} MX {MX R180}} $orient] {
            set cost [expr {$distance + $block_weight * [blocking $label $x $row_y $flip]}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $run_index $x $distance $flip]
            }
          }
        }
      }
      incr run_index
    }
    if {$best eq ""} { return {} }
    lassign $best run_index x distance flip
    lassign [lindex $runs $run_index] row_y orient x0 x1 step
    lappend spots $label $row_y $flip $x
    set spread [expr {max($spread, $distance)}]
    set blocked [expr {$blocked + [blocking $label $x $row_y $flip]}]
    set runs [lreplace $runs $run_index $run_index [list $row_y $orient $x0 $x $step] [list $row_y $orient [expr {$x + $width}] $x1 $step]]
  }
  list $spots $spread $fill $blocked
}

# placed standard cells in bins, and the instances by row
set cells 0
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  take [$box yMin] [$box xMin] [$box xMax] $inst
  if {[regexp $physical_pattern [$master getName]]} continue
  if {![$inst isPlaced]} { spares_fail "[$inst getName] is not placed" }
  lassign [centre $inst] x y
  dict lappend occupied [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [unit_of [$inst getName]]
  incr cells
}
puts [format "spares: %d placed standard cells in %d occupied bins of %.1f um" $cells [dict size $occupied] [expr {double($bin) / $dbu}]]

# Points on a 1 um grid where a cluster fits in the smallest window of 4 to 8 um, with its
# spread. The port and hold buffers along the pin rows and the macros' pin edges leave some
# places with no room at all.
set core [$block getCoreArea]
set grid [expr {1 * $dbu}]
set feasible [dict create]
for {set x [expr {[$core xMin] + $grid}]} {$x < [$core xMax]} {incr x $grid} {
  for {set y [expr {[$core yMin] + $grid}]} {$y < [$core yMax]} {incr y $grid} {
    set inside 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
    }
    if {$inside} continue
    foreach half [lmap size {2.0 2.5 3.0 3.5 4.0} { expr {round($size * $dbu)} }] {
      set packed [pack $x $y $half]
      if {[llength $packed]} {
        dict set feasible [list $x $y] [list [lindex $packed 1] $half]
        break
      }
    }
  }
}
puts "spares: [dict size $feasible] points of a 1 um grid can hold a cluster"

# whether a cluster at a point reaches a bin, with the bin's own half width on each axis
proc reaches {point spread bx by} {
  global bin reach
  lassign $point x y
  expr {abs(($bx + 0.5) * $bin - $x) + abs(($by + 0.5) * $bin - $y) + $spread + $bin <= $reach}
}

# The diamonds of a Manhattan reach are squares in u = x + y, v = x - y, so the clusters are
# planned on a square grid there, at the offset that needs the fewest of them, for a spread of 2 um.
set side [expr {2.0 * ($reach - 2 * $dbu - $bin) / $bin}]
set points {}
dict for {key units} $occupied {
  lassign $key bx by
  set x [expr {$bx + 0.5}]
  set y [expr {$by + 0.5}]
  lappend points [list [expr {$x + $y}] [expr {$x - $y}] $key]
}
set best_count 1e9
for {set u0 0.0} {$u0 < $side} {set u0 [expr {$u0 + 2.0}]} {
  for {set v0 0.0} {$v0 < $side} {set v0 [expr {$v0 + 2.0}]} {
    set squares [dict create]
    foreach point $points {
      lassign $point u v
      dict set squares [list [expr {int(floor(($u - $u0) / $side))}] [expr {int(floor(($v - $v0) / $side))}]] 1
    }
    if {[dict size $squares] < $best_count} {
      set best_count [dict size $squares]
      set best_offset [list $u0 $v0]
    }
  }
}
lassign $best_offset u0 v0
proc square_of {u v} {
  global u0 v0 side
  list [expr {int(floor(($u - $u0) / $side))}] [expr {int(floor(($v - $v0) / $side))}]
}
set groups [dict create]
foreach point $points {
  lassign $point u v key
  dict lappend groups [square_of $u $v] $point
}
set square_points [dict create]
dict for {point figures} $feasible {
  lassign $point x y
  set u [expr {double($x + $y) / $bin}]
  set v [expr {double($x - $y) / $bin}]
  dict lappend square_points [square_of $u $v] [list $u $v $point]
}
puts [format "spares: squares of %.1f um in u and v, offset %.0f %.0f, %d of them hold cells" [expr {$side * $bin / $dbu}] $u0 $v0 $best_count]

# each square's cluster at its feasible point from which the farthest bin, with the point's
# spread, is nearest
set sites {}
dict for {square members} $groups {
  if {![dict exists $square_points $square]} continue
  set us [lmap point $members { lindex $point 0 }]
  set vs [lmap point $members { lindex $point 1 }]
  set umin [tcl::mathfunc::min {*}$us]
  set umax [tcl::mathfunc::max {*}$us]
  set vmin [tcl::mathfunc::min {*}$vs]
  set vmax [tcl::mathfunc::max {*}$vs]
  set best ""
  set best_cost 1e18
  foreach candidate [dict get $square_points $square] {
    lassign $candidate u v point
    set cost [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v) * $bin + [lindex [dict get $feasible $point] 0]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $point
    }
  }
  lappend sites $best
}

# Bins that no site reaches get sites of their own: for the first of them, the feasible point
# that reaches most of the others, where possible one whose window no other site's overlaps.
proc better {a b} {
  foreach x $a y $b { if {$x != $y} { return [expr {$x > $y}] } }
  return 0
}
proc unreached {sites} {
  global occupied feasible
  set left {}
  dict for {key units} $occupied {
    lassign $key bx by
    set found 0
    foreach site $sites {
      if {[reaches $site [lindex [dict get $feasible $site] 0] $bx $by]} {
        set found 1
        break
      }
    }
    if {!$found} { lappend left $key }
  }
  return $left
}
set left [unreached $sites]
set added 0
set beyond {}
while {[llength $left]} {
  lassign [lindex $left 0] fx fy
  set best ""
  set best_apart -1
  set best_count -1
  dict for {point figures} $feasible {
    lassign $figures spread half
    if {![reaches $point $spread $fx $fy]} continue
    set apart 1
    foreach site $sites {
      if {abs([lindex $site 0] - [lindex $point 0]) < 2 * $half && abs([lindex $site 1] - [lindex $point 1]) < 2 * $half} {
        set apart 0
        break
      }
    }
    set count 0
    foreach key $left { if {[reaches $point $spread {*}$key]} { incr count } }
    if {[better [list $apart $count] [list $best_apart $best_count]]} {
      set best_apart $apart
      set best_count $count
      set best $point
    }
  }
  if {$best eq ""} {
    lappend beyond [lindex $left 0]
    set left [lrange $left 1 end]
    continue
  }
  lappend sites $best
  incr added
  set spread [lindex [dict get $feasible $best] 0]
  set left [lmap key $left { expr {[reaches $best $spread {*}$key] ? [continue] : $key} }]
}

# a site whose every bin another site also reaches is dropped, the one reaching fewest first
set counts [dict create]
set site_bins [dict create]
dict for {key units} $occupied {
  dict set counts $key 0
  foreach site $sites {
    if {[reaches $site [lindex [dict get $feasible $site] 0] {*}$key]} {
      dict incr counts $key
      dict lappend site_bins $site $key
    }
  }
}
set dropped 0
foreach item [lsort -integer -index 1 [lmap site $sites { list $site [llength [dict get $site_bins $site]] }]] {
  set site [lindex $item 0]
  set needed 0
  foreach key [dict get $site_bins $site] { if {[dict get $counts $key] < 2} { set needed 1; break } }
  if {$needed} continue
  foreach key [dict get $site_bins $site] { dict incr counts $key -1 }
  set sites [lsearch -all -inline -not -exact $sites $site]
  incr dropped
}
puts "spares: [llength $sites] cluster sites, $added of them for bins left at the edges of squares, $dropped dropped as not needed"

# Where no free site lies within reach (the full channel under the key-table SRAM), each such bin
# gets the cluster that comes nearest to it whole; the check of the placed layout counts them.
set nearest_sites {}
foreach key $beyond {
  lassign $key bx by
  set best ""
  set best_far 1e18
  dict for {point figures} $feasible {
    lassign $point x y
    set far [expr {abs(($bx + 0.5) * $bin - $x) + abs(($by + 0.5) * $bin - $y) + [lindex $figures 0]}]
    if {$far < $best_far} {
      set best_far $far
      set best $point
    }
  }
  if {$best ni $sites && $best ni $nearest_sites} { lappend nearest_sites $best }
}
if {[llength $beyond]} {
  puts "spares: [llength $beyond] bins have no free site within reach, [llength $nearest_sites] more clusters come nearest to them"
}
lappend sites {*}$nearest_sites

# clusters in bands of 10 um from the south, west to east, each named by the unit it serves most
set keyed [lmap site [lsort -integer -index 0 $sites] { list [expr {[lindex $site 1] / (10 * $dbu)}] $site }]
set sites [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
set cluster_units {}
foreach site $sites {
  set counts [dict create]
  dict for {key units} $occupied {
    if {![reaches $site [lindex [dict get $feasible $site] 0] {*}$key]} continue
    foreach unit $units { if {$unit ne ""} { dict incr counts $unit } }
  }
  set unit other
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set most $count
      set unit $name
    }
  }
  lappend cluster_units $unit
}
set cluster_count [llength $sites]
set cells_per_cluster [dict size $masters]
puts "spares: plan $cluster_count clusters of $cells_per_cluster cells, [expr {$cluster_count * $cells_per_cluster}] cells with their ties"
if {[info exists ::env(SPARES_PLAN_ONLY)]} {
  set index 0
  foreach site $sites unit $cluster_units {
    lassign [dict get $feasible $site] spread half
    puts [format "spares: site %02d at %.1f %.1f um, %s, spread %.2f um" $index {*}[lmap value $site { expr {double($value) / $dbu} }] \
      $unit [expr {double($spread) / $dbu}]]
    incr index
  }
  exit 0
}

# Packing by tracks: a site's cells may spread as far as its nearest bin that only it reaches
# allows; a site that comes nearest to bins beyond reach keeps its planned spread.
set caps [dict create]
if {$packing eq "tracks"} {
  set only_site [dict create]
  dict for {key units} $occupied {
    set reaching {}
    foreach site $sites {
      if {[reaches $site [lindex [dict get $feasible $site] 0] {*}$key]} { lappend reaching $site }
    }
    if {[llength $reaching] == 1} { dict lappend only_site [lindex $reaching 0] $key }
  }
  foreach site $sites {
    lassign $site x y
    set spread [lindex [dict get $feasible $site] 0]
    set slack 1e18
    if {$site in $nearest_sites} { set slack 0 }
    if {[dict exists $only_site $site]} {
      foreach key [dict get $only_site $site] {
        lassign $key bx by
        set slack [expr {min($slack, $reach - (abs(($bx + 0.5) * $bin - $x) + abs(($by + 0.5) * $bin - $y) + $spread + $bin))}]
      }
    }
    dict set caps $site [expr {$spread + max(0, $slack)}]
  }
}

# Each cluster takes its spots; a window that an earlier cluster took from grows until it fits.
set spare_cells {}
set tie_nets {}
set removed_fill 0
set index 0
foreach site $sites unit $cluster_units {
  set name [format spare_%02d $index]
  lassign $site sx sy
  lassign [dict get $feasible $site] spread half
  while {![llength [set packed [pack $sx $sy $half]]]} {
    incr half [expr {$dbu / 2}]
    if {$half > 6 * $dbu} { spares_fail [format "no room for cluster %s near %.1f %.1f um" $name [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]] }
  }
  if {$packing eq "tracks"} {
    # the nearest packing unless one by tracks, in the same window, blocks fewer
    set nearest_blocked 0.0
    foreach {label row_y orient x} [lindex $packed 0] { set nearest_blocked [expr {$nearest_blocked + [blocking $label $x $row_y $orient]}] }
    set by_tracks [pack_by_tracks $sx $sy $half [expr {max([dict get $caps $site], [lindex $packed 1])}]]
    if {[llength $by_tracks] && [lindex $by_tracks 3] < $nearest_blocked} {
      puts [format "spares: cluster %s blocks %.1f M2 tracks over tied pins, %.1f when packed nearest" $name [lindex $by_tracks 3] $nearest_blocked]
      set packed [lrange $by_tracks 0 2]
    }
  }
  lassign $packed spots spread fill

  # fill out of the way, then the cells and their tie net
  foreach inst $fill {
    set box [$inst getBBox]
    release [$box yMin] [$box xMin] [$box xMax] $inst
    odb::dbInst_destroy $inst
    incr removed_fill
  }
  set tie_net [odb::dbNet_create $block ${name}_low]
  if {$tie_net eq "NULL"} { spares_fail "net ${name}_low exists" }
  $tie_net setSigType SIGNAL
  lappend tie_nets $tie_net
  foreach {label row_y orient x} $spots {
    set inst [odb::dbInst_create $block [dict get $masters $label] ${name}_$label]
    if {$inst eq "NULL"} { spares_fail "instance ${name}_$label exists" }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    take $row_y $x [expr {$x + [[$inst getMaster] getWidth]}] $inst
    if {$label eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } else {
      foreach pin [dict get $tied_pins $label] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { spares_fail "[$inst getName] has no pin $pin" }
        $iterm connect $tie_net
      }
    }
    lappend spare_cells $inst
  }
  puts [format "spares: cluster %s at %.1f %.1f um for %s, spread %.2f um, %d fill cells removed" $name \
    [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $unit [expr {double($spread) / $dbu}] [llength $fill]]
  incr index
}

# supplies of the new cells
global_connect
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { spares_fail "[$inst getName] has no supply" }
  }
}
check_placement -verbose

# only the tie nets are new; no other net changes
global_route -end_incremental
puts "spares: [llength $spare_cells] cells and [llength $tie_nets] tie nets added"
detailed_route -output_drc $reports/spares_drc.rpt -droute_end_iter $route_iterations -verbose 1
stage_hook spares_routed
set violations [drt::detailed_route_num_drvs]

# the windows filled again, then the whole layout checked
filler_placement $filler_masters
global_connect
check_placement
drt::check_drc -output_file $reports/spares_final_drc.rpt
set markers 0
set report [open $reports/spares_final_drc.rpt]
foreach line [split [read $report] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $report

write_stage 6_final
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_and_read $results/6_final.spef $extract_options

# the reach of the placed clusters, exactly: each cluster's cells in u and v give the farthest
# of them from any point
set hulls {}
set cluster_cells [dict create]
foreach inst $spare_cells {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  dict lappend cluster_cells $cluster $inst
}
dict for {cluster members} $cluster_cells {
  set us {}
  set vs {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
  }
  lappend hulls [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}
set worst 0
set worst_cell ""
set far_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_pattern [$master getName]] || [string match spare_* [$inst getName]]} continue
  lassign [centre $inst] x y
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set nearest 1e18
  foreach hull $hulls {
    lassign $hull umin umax vmin vmax
    set far [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}]
    if {$far < $nearest} { set nearest $far }
  }
  if {$nearest > $reach} { incr far_cells }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
puts [format "spares: farthest whole cluster from any cell %.2f um (%s), %d cells beyond the reach of %.1f um" \
  [expr {double($worst) / $dbu}] $worst_cell $far_cells [expr {double($reach) / $dbu}]]

# chains and clock tree are those of the start
set stitch [open $::env(ECO_STITCH_REPORT)]
foreach line [split [read $stitch] \n] {
  if {[regexp {^scan stitch: chain [0-9]+ of [0-9]+ flops$} $line]} { puts $line }
}
close $stitch
report_stage spares $reports [list router_violations $violations drc_markers $markers fill_removed $removed_fill \
  spare_clusters $cluster_count spare_cells [llength $spare_cells]]
stage_hook reported
