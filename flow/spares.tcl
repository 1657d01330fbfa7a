source flow/libraries.tcl
read_stage $::env(RESULTS_DIR)/5_place.odb
source $::env(SPARES_SETTINGS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set physical_pattern {^(FILLER|DECAP|TAPCELL)}

proc spares_fail {message} {
  puts "spares: FAIL $message"
  exit 1
}

proc um {value} { expr {double($value) / $::dbu} }

# masters, widest first for packing
set masters [dict create]
set tied_pins [dict create]
foreach {label master inputs} $spare_mix {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { spares_fail "no cell $master" }
  dict set masters $label $cell
  dict set tied_pins $label $inputs
}
set tie [$db findMaster $spare_tie_master]
if {$tie eq "NULL"} { spares_fail "no cell $spare_tie_master" }
dict set masters tie $tie
set tie_pin ""
foreach mterm [$tie getMTerms] { if {[$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] } }
set order [lsort -integer -decreasing -index 1 [lmap label [dict keys $masters] { list $label [[dict get $masters $label] getWidth] }]]

# rows by their bottom edge
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
}
if {![dict size $rows]} { spares_fail "the block has no rows" }
set row_ys [lsort -integer [dict keys $rows]]

# every placed instance by row and 2 um bucket; macros with their keep-outs
set bucket [expr {2 * $dbu}]
set taken [dict create]
set keepouts {}
proc take {row_y x0 x1 inst} {
  global taken bucket
  for {set b [expr {$x0 / $bucket}]} {$b <= ($x1 - 1) / $bucket} {incr b} { dict lappend taken [list $row_y $b] [list $x0 $x1 $inst] }
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]]} { spares_fail "[$inst getName] exists already" }
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins left bottom right top
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    continue
  }
  if {![$inst isPlaced]} { spares_fail "[$inst getName] is not placed" }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} { take $y [$box xMin] [$box xMax] $inst }
  if {![regexp $physical_pattern [$master getName]]} { incr cells }
}
# The legalizer keeps cells that belong to no group out of the groups' regions, so a spare
# inside a region joins its group. No spare straddles a region's edge, nor stands in a row that
# a region's edge cuts, where the legalizer moved them.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] { lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group] }
}

set core [$block getCoreArea]
puts [format "spares: core %.3f x %.3f um, %d rows, %d macros with keep-outs, %d placed standard cells" \
  [um [$core dx]] [um [$core dy]] [llength $row_ys] [llength $keepouts] $cells]

# free runs of sites of each row inside a window
proc free_runs {wx0 wy0 wx1 wy1} {
  global rows row_ys row_height taken bucket keepouts regions
  set runs {}
  foreach row_y $row_ys {
    if {$row_y < $wy0} continue
    if {$row_y + $row_height > $wy1} break
    foreach row [dict get $rows $row_y] {
      lassign $row origin row_right orient site
      if {$row_right <= $wx0 || $origin >= $wx1} continue
      set left [expr {max($origin, $origin + $site * int(ceil(double($wx0 - $origin) / $site)))}]
      set right [expr {min($row_right, $origin + $site * int(floor(double($wx1 - $origin) / $site)))}]
      if {$right <= $left} continue
      set spans {}
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$y1 > $row_y && $y0 < $row_y + $row_height && $x1 > $left && $x0 < $right} { lappend spans [list $x0 $x1] }
      }
      foreach box $regions {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $row_y || $y0 >= $row_y + $row_height} continue
        if {$y0 > $row_y || $y1 < $row_y + $row_height} {
          lappend spans [list $x0 $x1]
          continue
        }
        foreach edge [list $x0 $x1] { if {$edge > $left && $edge < $right} { lappend spans [list $edge $edge] } }
      }
      for {set b [expr {$left / $bucket}]} {$b <= ($right - 1) / $bucket} {incr b} {
        if {![dict exists $taken [list $row_y $b]]} continue
        foreach item [dict get $taken [list $row_y $b]] {
          lassign $item x0 x1
          if {$x1 > $left && $x0 < $right} { lappend spans [list $x0 $x1] }
        }
      }
      lappend spans [list $right $right]
      set x $left
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        set start [expr {$origin + $site * int(ceil(double($x - $origin) / $site))}]
        set end [expr {$origin + $site * int(floor(double(min($x0, $right) - $origin) / $site))}]
        if {$end > $start} { lappend runs [list $row_y $orient $start $end $site] }
        set x [expr {max($x, $x1)}]
      }
    }
  }
  return $runs
}

# A cluster at a point: its cells, widest first, take the free sites nearest the point inside
# the window. Gives the spots and the spread (farthest cell centre from the point), or nothing.
proc pack {sx sy half} {
  global order row_height
  set runs [free_runs [expr {$sx - $half}] [expr {$sy - $half}] [expr {$sx + $half}] [expr {$sy + $half}]]
  set spots {}
  set spread 0
  foreach item $order {
    lassign $item label width
    set best ""
    set best_cost 1e18
    set index 0
    foreach run $runs {
      lassign $run row_y orient x0 x1 step
      if {$x1 - $x0 >= $width} {
        set x [expr {$x0 + $step * round(double(min(max($sx - $width / 2, $x0), $x1 - $width) - $x0) / $step)}]
        set cost [expr {abs($x + $width / 2 - $sx) + abs($row_y + $row_height / 2 - $sy)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $x]
        }
      }
      incr index
    }
    if {$best eq ""} { return {} }
    lassign $best index x
    lassign [lindex $runs $index] row_y orient x0 x1 step
    lappend spots $label $row_y $orient $x
    set spread [expr {max($spread, $best_cost)}]
    set runs [lreplace $runs $index $index [list $row_y $orient $x0 $x $step] [list $row_y $orient [expr {$x + $width}] $x1 $step]]
  }
  list $spots $spread
}

# smallest window that holds a cluster at a point, remembered per point until clusters are placed
set windows [lmap size $spare_windows { expr {round($size * $dbu)} }]
set packed [dict create]
proc fit {x y} {
  global packed windows keepouts core
  if {[dict exists $packed [list $x $y]]} { return [dict get $packed [list $x $y]] }
  set result {}
  set blocked [expr {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set blocked 1 }
  }
  if {!$blocked} {
    foreach half $windows {
      set cluster [pack $x $y $half]
      if {[llength $cluster]} {
        set result [list [lindex $cluster 1] $half]
        break
      }
    }
  }
  dict set packed [list $x $y] $result
  return $result
}

# Every row site counts, not only the cells placed now, because the clock tree and repair add
# cells later. Each row is cut in pieces of one step; a piece is reached when both its ends are.
set reach [expr {round($spare_reach * $dbu)}]
set step [expr {round($spare_step * $dbu)}]
set tile [expr {5 * $dbu}]
set piece_x0 {}
set piece_x1 {}
set piece_y {}
set tiles [dict create]
foreach row_y $row_ys {
  set y [expr {$row_y + $row_height / 2}]
  foreach row [dict get $rows $row_y] {
    lassign $row origin row_right
    for {set x $origin} {$x < $row_right} {incr x $step} {
      set x1 [expr {min($x + $step, $row_right)}]
      dict lappend tiles [list [expr {($x + $x1) / 2 / $tile}] [expr {$y / $tile}]] [llength $piece_y]
      lappend piece_x0 $x
      lappend piece_x1 $x1
      lappend piece_y $y
    }
  }
}
set piece_count [llength $piece_y]
puts "spares: $piece_count row pieces of [um $step] um to reach"

# pieces that a cluster at a point reaches, with what its spread leaves of the reach
proc reached_pieces {x y spread} {
  global tiles tile reach piece_x0 piece_x1 piece_y
  set budget [expr {$reach - $spread}]
  set found {}
  for {set tx [expr {($x - $budget) / $tile - 1}]} {$tx <= ($x + $budget) / $tile + 1} {incr tx} {
    for {set ty [expr {($y - $budget) / $tile - 1}]} {$ty <= ($y + $budget) / $tile + 1} {incr ty} {
      if {![dict exists $tiles [list $tx $ty]]} continue
      foreach id [dict get $tiles [list $tx $ty]] {
        set far [expr {max(abs([lindex $piece_x0 $id] - $x), abs([lindex $piece_x1 $id] - $x)) + abs([lindex $piece_y $id] - $y)}]
        if {$far <= $budget} { lappend found $id }
      }
    }
  }
  return $found
}

# The reach is a square in u = x + y, v = x - y. Squares sized for the planned spread are laid at
# the offset that needs the fewest, and each gets the point nearest its middle that holds a cluster.
set side [expr {2 * ($reach - round($spare_spread * $dbu)) - $step}]
set offset_step [expr {$side / 10}]
set best_count 1e9
for {set u0 0} {$u0 < $side} {incr u0 $offset_step} {
  for {set v0 0} {$v0 < $side} {incr v0 $offset_step} {
    set squares [dict create]
    foreach x0 $piece_x0 x1 $piece_x1 y $piece_y {
      set x [expr {($x0 + $x1) / 2}]
      dict set squares [list [expr {($x + $y - $u0) / $side}] [expr {($x - $y - $v0) / $side}]] 1
    }
    if {[dict size $squares] < $best_count} {
      set best_count [dict size $squares]
      set best_offset [list $u0 $v0]
    }
  }
}
lassign $best_offset u0 v0
set extents [dict create]
foreach x0 $piece_x0 x1 $piece_x1 y $piece_y {
  set x [expr {($x0 + $x1) / 2}]
  set key [list [expr {($x + $y - $u0) / $side}] [expr {($x - $y - $v0) / $side}]]
  set box [list [expr {$x0 + $y}] [expr {$x1 + $y}] [expr {$x0 - $y}] [expr {$x1 - $y}]]
  if {[dict exists $extents $key]} {
    lassign [dict get $extents $key] umin umax vmin vmax
    set box [list [expr {min($umin, [lindex $box 0])}] [expr {max($umax, [lindex $box 1])}] \
      [expr {min($vmin, [lindex $box 2])}] [expr {max($vmax, [lindex $box 3])}]]
  }
  dict set extents $key $box
}
puts [format "spares: squares of %.1f um in u and v, offset %.1f %.1f um, %d of them hold rows" [um $side] [um $u0] [um $v0] $best_count]

set grid [expr {round($spare_grid * $dbu)}]
proc on_grid {value origin} {
  global grid
  expr {$origin + $grid * round(double($value - $origin) / $grid)}
}
set sites {}
dict for {key box} $extents {
  lassign $box umin umax vmin vmax
  set cx [on_grid [expr {($umin + $umax + $vmin + $vmax) / 4}] [$core xMin]]
  set cy [on_grid [expr {($umin + $umax - $vmin - $vmax) / 4}] [$core yMin]]
  set candidates {}
  for {set dx [expr {-$side / 2}]} {$dx <= $side / 2} {incr dx $grid} {
    for {set dy [expr {-$side / 2}]} {$dy <= $side / 2} {incr dy $grid} {
      set x [expr {$cx + $dx}]
      set y [expr {$cy + $dy}]
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      lappend candidates [list [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}] $x $y]
    }
  }
  set best ""
  set best_cost 1e18
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate far x y
    if {$far >= $best_cost} break
    set figures [fit $x $y]
    if {![llength $figures]} continue
    set cost [expr {$far + [lindex $figures 0]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $x $y]
    }
  }
  if {$best ne ""} { lappend sites $best }
}
set square_sites [llength $sites]

# Pieces left at the edges of squares get more sites, each at the point that reaches most of
# them, where possible with a window apart from the other sites.
proc unreached {sites} {
  global piece_count
  set reached [dict create]
  foreach site $sites {
    foreach id [reached_pieces {*}$site [lindex [fit {*}$site] 0]] { dict set reached $id 1 }
  }
  set left {}
  for {set id 0} {$id < $piece_count} {incr id} { if {![dict exists $reached $id]} { lappend left $id } }
  return $left
}
proc better {a b} {
  foreach x $a y $b { if {$x != $y} { return [expr {$x > $y}] } }
  return 0
}
set left [unreached $sites]
set added 0
set beyond {}
while {[llength $left]} {
  set first [lindex $left 0]
  set fx [on_grid [expr {([lindex $piece_x0 $first] + [lindex $piece_x1 $first]) / 2}] [$core xMin]]
  set fy [on_grid [lindex $piece_y $first] [$core yMin]]
  set waiting [dict create]
  foreach id $left { dict set waiting $id 1 }
  set best ""
  set best_score {-1 -1}
  for {set x [expr {$fx - $reach}]} {$x <= $fx + $reach} {incr x $grid} {
    for {set y [expr {$fy - $reach + abs($x - $fx)}]} {$y <= $fy + $reach - abs($x - $fx)} {incr y $grid} {
      set figures [fit $x $y]
      if {![llength $figures]} continue
      lassign $figures spread half
      set ids [reached_pieces $x $y $spread]
      if {$first ni $ids} continue
      set count 0
      foreach id $ids { if {[dict exists $waiting $id]} { incr count } }
      set apart 1
      foreach site $sites {
        if {abs([lindex $site 0] - $x) < 2 * $half && abs([lindex $site 1] - $y) < 2 * $half} { set apart 0; break }
      }
      if {[better [list $apart $count] $best_score]} {
        set best_score [list $apart $count]
        set best [list $x $y]
      }
    }
  }
  if {$best eq ""} {
    lappend beyond $first
    set left [lrange $left 1 end]
    continue
  }
  lappend sites $best
  incr added
  set now [dict create]
  foreach id [reached_pieces {*}$best [lindex [fit {*}$best] 0]] { dict set now $id 1 }
  set left [lmap id $left { expr {[dict exists $now $id] ? [continue] : $id} }]
}
if {[llength $beyond]} {
  set first [lindex $beyond 0]
  spares_fail [format "%d row pieces have no free site within reach, first at %.2f %.2f um" [llength $beyond] \
    [um [lindex $piece_x0 $first]] [um [lindex $piece_y $first]]]
}

# a site whose every piece another site also reaches is dropped, the one reaching fewest first
set counts [dict create]
set site_pieces [dict create]
foreach site $sites {
  set ids [reached_pieces {*}$site [lindex [fit {*}$site] 0]]
  dict set site_pieces $site $ids
  foreach id $ids { dict incr counts $id }
}
set dropped 0
foreach item [lsort -integer -index 1 [lmap site $sites { list $site [llength [dict get $site_pieces $site]] }]] {
  set site [lindex $item 0]
  set needed 0
  foreach id [dict get $site_pieces $site] { if {[dict get $counts $id] < 2} { set needed 1; break } }
  if {$needed} continue
  foreach id [dict get $site_pieces $site] { dict incr counts $id -1 }
  set sites [lsearch -all -inline -not -exact $sites $site]
  incr dropped
}
puts "spares: [llength $sites] cluster sites, $square_sites from squares, $added for pieces at their edges, $dropped dropped as not needed"

# clusters numbered in bands from the south, west to east
set band [expr {round($spare_band * $dbu)}]
set sites [lmap item [lsort -integer -index 0 [lmap site [lsort -integer -index 0 $sites] { list [expr {[lindex $site 1] / $band}] $site }]] { lindex $item 1 }]

# each cluster at its site: cells, tie net, and the hull of its cell centres in u and v
set spare_cells {}
set gates {}
set hulls {}
proc place_cluster {index x y} {
  global block masters tied_pins tie_pin windows dbu spare_cells gates hulls regions
  set name [format spare_%02d $index]
  set half [lindex $windows 0]
  while {![llength [set cluster [pack $x $y $half]]]} {
    incr half [expr {$dbu / 2}]
    if {$half > 2 * [lindex $windows end]} { spares_fail [format "no room for %s near %.1f %.1f um" $name [um $x] [um $y]] }
  }
  lassign $cluster spots spread
  set tie_net [odb::dbNet_create $block ${name}_low]
  if {$tie_net eq "NULL"} { spares_fail "net ${name}_low exists" }
  $tie_net setSigType SIGNAL
  set us {}
  set vs {}
  foreach {label row_y orient spot_x} $spots {
    set master [dict get $masters $label]
    set inst [odb::dbInst_create $block $master ${name}_$label]
    if {$inst eq "NULL"} { spares_fail "instance ${name}_$label exists" }
    $inst setOrient $orient
    $inst setLocation $spot_x $row_y
    $inst setPlacementStatus PLACED
    take $row_y $spot_x [expr {$spot_x + [$master getWidth]}] $inst
    foreach box $regions {
      lassign $box x0 y0 x1 y1 group
      if {$spot_x >= $x0 && $spot_x + [$master getWidth] <= $x1 && $row_y >= $y0 && $row_y + [$master getHeight] <= $y1} {
        $group addInst $inst
        break
      }
    }
    if {$label eq "tie"} {
      [$inst findITerm $tie_pin] connect $tie_net
    } else {
      foreach pin [dict get $tied_pins $label] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { spares_fail "[$inst getName] has no pin $pin" }
        $iterm connect $tie_net
      }
    }
    lappend spare_cells $inst
    if {![$master isSequential]} { lappend gates ${name}_$label }
    set centre_x [expr {$spot_x + [$master getWidth] / 2}]
    set centre_y [expr {$row_y + [$master getHeight] / 2}]
    lappend us [expr {$centre_x + $centre_y}]
    lappend vs [expr {$centre_x - $centre_y}]
  }
  lappend hulls [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
  puts [format "spares: %s at %.1f %.1f um, spread %.2f um" $name [um $x] [um $y] [um $spread]]
}
set index 0
foreach site $sites {
  place_cluster $index {*}$site
  incr index
}

# farthest whole cluster from a point, by the hulls
proc farthest_cluster {x y} {
  global hulls
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set nearest 1e18
  foreach hull $hulls {
    lassign $hull umin umax vmin vmax
    set far [expr {max($u - $umin, $umax - $u, $v - $vmin, $vmax - $v)}]
    if {$far < $nearest} { set nearest $far }
  }
  return $nearest
}

# pieces that the placed clusters miss, since later clusters took room that the plan counted on
proc missed_pieces {} {
  global piece_count piece_x0 piece_x1 piece_y reach
  set missed {}
  for {set id 0} {$id < $piece_count} {incr id} {
    set y [lindex $piece_y $id]
    if {max([farthest_cluster [lindex $piece_x0 $id] $y], [farthest_cluster [lindex $piece_x1 $id] $y]) > $reach} { lappend missed $id }
  }
  return $missed
}
set packed [dict create]
set extra 0
while {[llength [set missed [missed_pieces]]]} {
  set first [lindex $missed 0]
  set px0 [lindex $piece_x0 $first]
  set px1 [lindex $piece_x1 $first]
  set py [lindex $piece_y $first]
  set fx [on_grid [expr {($px0 + $px1) / 2}] [$core xMin]]
  set fy [on_grid $py [$core yMin]]
  set best ""
  set best_far 1e18
  for {set x [expr {$fx - $reach}]} {$x <= $fx + $reach} {incr x $grid} {
    for {set y [expr {$fy - $reach + abs($x - $fx)}]} {$y <= $fy + $reach - abs($x - $fx)} {incr y $grid} {
      set figures [fit $x $y]
      if {![llength $figures]} continue
      set far [expr {max(abs($x - $px0), abs($x - $px1)) + abs($y - $py) + [lindex $figures 0]}]
      if {$far < $best_far} {
        set best_far $far
        set best [list $x $y]
      }
    }
  }
  if {$best eq "" || $best_far > $reach} { spares_fail [format "no cluster fits within reach of %.2f %.2f um" [um $px0] [um $py]] }
  place_cluster $index {*}$best
  incr index
  incr extra
  set packed [dict create]
}
if {$extra} { puts "spares: $extra more clusters for pieces that the placed clusters missed" }

# supplies of the new cells
global_connect
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { spares_fail "[$inst getName] has no supply" }
  }
}

# legalize, then measure how far anything moved
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  dict set before $inst [$inst getLocation]
}
detailed_placement
check_placement
set moved 0
set largest 0
set largest_cell ""
dict for {inst location} $before {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance == 0} continue
  incr moved
  if {$distance > $largest} {
    set largest $distance
    set largest_cell [$inst getName]
  }
}

# The clusters stay where the reach was measured. The gates keep their masters through repair;
# the flops are left free because the tree builder stops at a flop that it may not touch.
set hulls {}
set cluster_cells [dict create]
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  dict lappend cluster_cells $cluster $inst
}
dict for {cluster members} $cluster_cells {
  set us {}
  set vs {}
  foreach inst $members {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
  }
  lappend hulls [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs]]
}
set_dont_touch [get_cells $gates]

# every spare input on its own tie net, every output open
set faults 0
foreach inst $spare_cells {
  regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> cluster label
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set expected [expr {$label eq "tie" || $pin in [dict get $tied_pins $label] ? "${cluster}_low" : ""}]
    set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$actual ne $expected} {
      puts "spares: FAIL [$inst getName]/$pin is on [expr {$actual eq {} ? {no net} : $actual}]"
      incr faults
    }
  }
}
if {$faults} { spares_fail "$faults spare pins off their tie nets" }

# exact reach from every placed cell and from every row piece
set worst_cell 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_pattern [$master getName]] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set far [farthest_cluster [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$far > $worst_cell} {
    set worst_cell $far
    set worst_name [$inst getName]
  }
}
set worst_piece 0
for {set id 0} {$id < $piece_count} {incr id} {
  set y [lindex $piece_y $id]
  set worst_piece [expr {max($worst_piece, [farthest_cluster [lindex $piece_x0 $id] $y], [farthest_cluster [lindex $piece_x1 $id] $y])}]
}
set cluster_count [dict size $cluster_cells]
puts "spares: $cluster_count clusters of [dict size $masters] cells, [llength $spare_cells] cells with their ties, [llength $gates] kept from repair"
puts [format "spares: worst reach %.2f um from a placed cell (%s), %.2f um from any row site, rule %.1f um" \
  [um $worst_cell] $worst_name [um $worst_piece] [um $reach]]
puts [format "spares: largest move %.3f um (%s), %d cells moved by legalization" [um $largest] \
  [expr {$largest_cell eq "" ? "none" : $largest_cell}] $moved]
if {$worst_piece > $reach} { spares_fail "a row site is beyond the reach of every whole cluster" }

write_stage 5_1_spares
