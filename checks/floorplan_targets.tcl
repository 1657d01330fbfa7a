# targets of the specification
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 2.0
set max_chain_flops 400
set north_south_layers {M5 M7}
set west_east_layers {M4 M6}
set limits [open signoff/$::env(TOP).limits.toml]
set text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $text -> top_supply_limit]} {
  puts "FAIL no routing layers in the limits"
  exit 1
}

source flow/libraries.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/scan_settings.tcl

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL $text"
}

# the flow's own settings
if {abs(100.0 * $utilization - $target_utilization) > 0.01} { fail "the flow sizes the core at [expr {100.0 * $utilization}]%" }
if {$aspect_ratio != $target_aspect} { fail "the flow's aspect is $aspect_ratio" }
if {$max_chain_length > $max_chain_flops} { fail "the flow allows chains of $max_chain_length flops" }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(PLACED_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$db getTech]
proc microns {value} { expr {double($value) / $::dbu} }
proc level {layer} { [$::tech findLayer $layer] getRoutingLevel }

# utilization at the floorplan: cells and macros of the scan-inserted netlist, without taps
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set file [open $::env(FLOORPLAN_DEF)]
set text [read $file]
close $file
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
set cell_area 0.0
foreach {line master} [regexp -all -inline -line {^\s*- \S+ (\S+)} $components] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { fail "floorplan: no LEF for $master"; continue }
  if {[$cell getType] in {CORE_WELLTAP ENDCAP}} continue
  set cell_area [expr {$cell_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization at the floorplan %.2f%%" $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} { fail "utilization $utilization%" }

# die and core of aspect 2:1, long edges north and south
set die [$block getDieArea]
foreach {name box} [list die $die core $core] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  puts [format "%s %.3f x %.3f um, aspect %.4f" $name [microns [$box dx]] [microns [$box dy]] $aspect]
  if {abs($aspect - $target_aspect) > 0.002} { fail "$name aspect $aspect" }
}

# macros: planned orientation and keep-out, the tag-state row in the spine
set keepout [expr {round($macro_keepout * $dbu)}]
set spine_x0 ""
set spine_x1 ""
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $key_master} {
    set planned $key_orient
  } elseif {$master eq $tag_master} {
    if {![regexp $tag_pattern [$inst getName] -> bank kind]} { fail "macro [$inst getName] has no bank in its name"; continue }
    set planned [lindex $tag_orient $bank]
    set box [$inst getBBox]
    if {$spine_x0 eq "" || [$box xMin] < $spine_x0} { set spine_x0 [$box xMin] }
    if {$spine_x1 eq "" || [$box xMax] > $spine_x1} { set spine_x1 [$box xMax] }
  } else {
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ne $planned} { fail "macro [$inst getName] in [$inst getOrient], planned $planned" }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [lsearch -not [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] $keepout] >= 0} {
    fail "macro [$inst getName] keep-out is not $macro_keepout um"
  }
}
if {[llength $macros] != 7} { fail "[llength $macros] macros, planned 7" }
proc keepout_box {macro} {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $::keepout}] [expr {[$box yMin] - $::keepout}] [expr {[$box xMax] + $::keepout}] [expr {[$box yMax] + $::keepout}]
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}
}
foreach macro $macros {
  set zone [keepout_box $macro]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps $zone [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "row [$row getName] within the keep-out of [$macro getName]" }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    if {[overlaps [keepout_box $macro] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "cell [$inst getName] within the keep-out of [$macro getName]"
    }
  }
}

# pins: side, layer, matched x and rising order
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} { fail "port $name has [llength $bpins] pins"; continue }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == 0} { set side south } elseif {[$box yMax] == $die_y1} { set side north
  } elseif {[$box xMin] == 0} { set side west } elseif {[$box xMax] == $die_x1} { set side east } else { set side none }
  dict set pins $name [list $side $layer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -glob $name {
    fab_* { set planned north }
    mc_* - clk - rst_n { set planned south }
    apb_* { set planned west }
    scan_* { set planned east }
    default { set planned "" }
  }
  if {$side ne $planned} { fail "port $name on the $side edge, planned $planned" }
  set layers [expr {$side in {north south} ? $north_south_layers : $west_east_layers}]
  if {$layer ni $layers} { fail "port $name on $layer" }
}
dict for {name pin} $pins {
  if {![string match mc_* $name]} continue
  set twin fab_[string range $name 3 end]
  if {![dict exists $pins $twin]} continue
  if {[lindex $pin 2] != [lindex [dict get $pins $twin] 2]} { fail "$name is not below $twin" }
}
set buses {}
dict for {name pin} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [lindex $pin 0] in {north south}} {
    dict lappend buses "$bus [expr {$bit / $pin_order_slice}]" [list $bit [lindex $pin 2]]
  }
}
dict for {bus bits} $buses {
  set previous ""
  foreach bit [lsort -integer -index 0 $bits] {
    if {$previous ne "" && [lindex $bit 1] <= $previous} { fail "[lindex $bus 0]\[[lindex $bit 0]\] out of order" }
    set previous [lindex $bit 1]
  }
}
set lane_columns {}
foreach region [$block getRegions] {
  if {[regexp {^lane(\d+)$} [$region getName] -> lane]} {
    set box [lindex [$region getBoundaries] 0]
    dict set lane_columns $lane [list [$box xMin] [$box xMax]]
  }
}
if {[dict size $lane_columns] != $lane_count} { fail "[dict size $lane_columns] lane columns in the layout, planned $lane_count" }
dict for {name pin} $pins {
  set x [lindex $pin 2]
  if {[regexp {^(mc|fab)_rsp_data\[(\d+)\]$} $name -> edge bit]} {
    set lane [expr {($bit / 64) % $lane_count}]
    if {![dict exists $lane_columns $lane] || $x < [lindex [dict get $lane_columns $lane] 0] || $x > [lindex [dict get $lane_columns $lane] 1]} {
      fail "$name outside lane $lane"
    }
  } elseif {[regexp {^(fab_req_|mc_req_|mc_rsp_|fab_rsp_)} $name] && ($x < $spine_x0 || $x > $spine_x1)} {
    fail "$name outside the spine"
  }
}
foreach name {clk rst_n} {
  if {abs([lindex [dict get $pins $name] 2] - $die_x1 / 2) > 2 * $dbu} { fail "$name away from the south centre" }
}

# scan chains from scan_in[k] to scan_out[k], through any buffers that repair added
set synchronizer_instances {}
foreach source $::env(RTL_FILES) {
  set file [open $source]
  foreach {match instance} [regexp -all -inline "\\m(?:[join $synchronizer_modules |])\\s+(\\w+)\\s*\\(" [read $file]] {
    lappend synchronizer_instances $instance
  }
  close $file
}
if {![llength $synchronizer_instances]} { fail "no synchronizer in the sources" }
proc first_stage {inst} {
  set path [split [string map {\\ ""} [$inst getName]] .]
  if {[lindex $path end-1] ni $::synchronizer_instances} { return 0 }
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return 1 }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [expr {[join [lrange [split [string map {\\ ""} [$driver getName]] .] 0 end-1] .] ne [join [lrange $path 0 end-1] .]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] { if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} { lappend found [$bterm getName] } }
  return $found
}
set chains [llength [lsearch -all -glob [dict keys $pins] "$scan_in_port\\\[*"]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set flops 0
  set last ""
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} { fail "chain $chain breaks after $flops flops at [join [lmap item $next { expr {[string match _* $item] ? [$item getName] : $item} }]]"; break }
    if {[lindex $next 0] eq "$scan_out_port\[$chain\]"} break
    if {[string match "*\\\[*" $next] || [incr flops] > 10000} { fail "chain $chain ends on $next"; break }
    set last $next
    set net [[$last findITerm QN] getNet]
  }
  puts "chain $chain: $flops flops"
  if {$flops > $max_chain_flops} { fail "chain $chain holds $flops flops, over $max_chain_flops" }
  if {$last ne "" && [first_stage $last]} { fail "chain $chain ends on the first stage [$last getName]" }
}

# signals on M1 to the specification's top layer, supply straps no higher than its own
foreach setting [list $signal_layers $clock_layers] {
  set highest [lindex [split $setting -] end]
  if {[level $highest] > [level $top_layer]} { fail "the flow routes signals on $highest, above $top_layer" }
}
if {[level $top_supply_layer] > [level $top_supply_limit]} { fail "the grid reaches $top_supply_layer, above $top_supply_limit" }
foreach net [$block getNets] {
  set limit [level [expr {[$net getSigType] in {POWER GROUND} ? $top_supply_limit : $top_layer}]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { fail "[$net getName] has a wire on [$layer getName]"; break }
    }
  }
}
dict for {name pin} $pins {
  if {[level [lindex $pin 1]] > [level $top_layer]} { fail "port $name above $top_layer" }
}

puts "floorplan targets: $failures failed"
if {$failures} { exit 1 }
