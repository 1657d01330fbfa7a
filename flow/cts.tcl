source flow/corners.tcl
read_corner_stage $::env(RESULTS_DIR)/$::env(CTS_START).odb $corner_names 0
source [expr {[info exists ::env(CTS_SETTINGS)] && $::env(CTS_SETTINGS) ne "" ? $::env(CTS_SETTINGS) : "flow/cts_settings.tcl"}]
stage_hook read
set block [ord::get_db_block]

# The macros' pins are one track wide at their edge, with the macro's own M4 supply pins just
# inside. Where an M5 track crosses a pin near its outer side, the router drops the via there
# and its landing comes too close to those supply pins, and an M5 strap next to the pins leaves
# their vias no tracks to fan out on. Each macro moves by the least whole number of tracks and
# a part of one that puts a track a little inside the middle of its pins and keeps the straps
# clear of them. An M4 wire ends on the grid of the M3 tracks, and where a grid line falls in the
# gap between the pins and the macro's rails, close to the rails' ends, no M4 wire can end on a
# pin: the router then drops vias from M5 that break the spacing to the rails. Such moves are
# passed over as well.
set dbu [$block getDbUnitsPerMicron]
set end_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_end_layer]]
set end_x [$end_grid getGridX]
set end_origin [lindex $end_x 0]
set end_pitch [expr {[lindex $end_x 1] - [lindex $end_x 0]}]
set rail_clearance [expr {round($macro_pin_rail_clearance * $dbu)}]
proc rail_end_clear {pin_inner rail_end} {
  global end_origin end_pitch rail_clearance
  set low [expr {min($pin_inner, $rail_end)}]
  set high [expr {max($pin_inner, $rail_end)}]
  for {set x [expr {$end_origin + int(ceil(double($low - $end_origin) / $end_pitch)) * $end_pitch}]} {$x <= $high} {incr x $end_pitch} {
    if {abs($x - $rail_end) < $rail_clearance} { return 0 }
  }
  return 1
}
set pin_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_via_layer]]
set track_x [$pin_tracks getGridX]
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set inset [expr {round($macro_pin_track_inset * $dbu)}]
set clearance [expr {round($macro_pin_strap_clearance * $dbu)}]
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $macro_pin_via_layer} { lappend straps [list [$box xMin] [$box xMax]] }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  set pin [$iterm getBBox]
  set body [$inst getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set inward [expr {2 * $centre < [$body xMin] + [$body xMax] ? 1 : -1}]
  set rails [[$inst findITerm VSS] getBBox]
  set pin_inner [expr {$inward > 0 ? [$pin xMax] : [$pin xMin]}]
  set rail_end [expr {$inward > 0 ? [$rails xMin] : [$rails xMax]}]
  set offset [expr {($centre + $inward * $inset - [lindex $track_x 0]) % $track_pitch}]
  set base [expr {$offset <= $track_pitch / 2 ? -$offset : $track_pitch - $offset}]
  set shift $base
  for {set step 0} {$step <= $macro_pin_track_steps} {incr step} {
    set found ""
    foreach candidate [list [expr {$base + $step * $track_pitch}] [expr {$base - $step * $track_pitch}]] {
      set clear [rail_end_clear [expr {$pin_inner + $candidate}] [expr {$rail_end + $candidate}]]
      foreach strap $straps {
        lassign $strap x0 x1
        if {$centre + $candidate > $x0 - $clearance && $centre + $candidate < $x1 + $clearance} { set clear 0 }
      }
      if {$clear} { set found $candidate; break }
    }
    if {$found ne ""} { set shift $found; break }
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  puts [format "cts: %s moves %.3f um" [$inst getName] [expr {double($shift) / $dbu}]]
}

# The macros' clock pins leave the clock net, so that the tree balances the registers alone and
# the pins can be hung on it early afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach {pin inputs} $macro_clock_inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $iterm $inputs]
    $iterm disconnect
  }
}

# Every switching input meets buffers or registers alone, and every output is driven by one,
# as sign-off asks; clocks and tied ports are left as they are.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_clk}} continue
  set terms [$net getITerms]
  if {[llength $terms] == 0 || [llength [$net getBTerms]] > 1} continue
  set logic 0
  foreach iterm $terms {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![regexp $port_buffer_pattern [$master getName]]} { set logic 1 }
  }

  # An input whose register or buffer stands far from its pin gets a buffer at the pin as well
  # where the settings give a reach, since a top times the pin's wire through the view's tables.
  set far 0
  if {!$logic && [info exists port_buffer_reach] && [$bterm getIoType] eq "INPUT"} {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm $terms {
      lassign [$iterm getAvgXY] found load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $port_buffer_reach * [$block getDbUnitsPerMicron]} { set far 1 }
    }
  }
  if {!$logic && !$far} continue
  set port [get_ports [$bterm getName]]
  set name port_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  if {$far} {
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_master -buffer_name $name -net_name $name \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer_master -buffer_name $name -net_name $name
  } else {
    insert_buffer -load_pins $port -buffer_cell $port_buffer_master -buffer_name $name -net_name $name
  }
  puts "cts: buffer at port [$bterm getName][expr {$far ? " beside its pin" : ""}]"
}

# Each clock gate moves to the middle of the registers that it drives, so that its weak output
# needs no long wire before the tree of its branch begins.
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set output [$inst findITerm $clock_gate_output]
  if {[$output getNet] eq "NULL"} continue
  set x 0
  set y 0
  set count 0
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if {$count} { $inst setLocation [expr {$x / $count}] [expr {$y / $count}] }
}
detailed_placement

# clock wires on M5, whose resistance is under half of the platform's clock estimate
set_wire_rc -clock -layer $clock_wire_layer

set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_sink_cluster_size -sink_clustering_max_diameter $clock_sink_cluster_diameter]
stage_hook tree
clock_tree_synthesis {*}$cts_options

# port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# A clock gate that drives the roots of a large branch is sized up until its edge is sharp, so
# that the branch does not come late.
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
  set output [sta::db_to_sta_pin [$inst findITerm $clock_gate_output]]
  foreach size $clock_gate_sizes {
    if {[rise_slew $output $slow_corner] <= $clock_gate_slew} break
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
}
detailed_placement
estimate_parasitics -placement

# arrival of a clock pin's rising edge at one corner, midway between early and late
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# registers whose outputs reach the macro inputs that a clock pin samples
proc feeding_registers {inst inputs} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $inputs {
      if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} { lappend pins [sta::db_to_sta_pin $iterm] }
    }
  }
  set names {}
  foreach start [get_fanin -flat -startpoints_only -to $pins] {
    set name [get_full_name $start]
    if {[string match */CLK $name]} { lappend names $name }
  }
  lsort -unique $names
}

# loads of the clock tree ahead of any clock gate: place and fast-corner arrival of each
proc ungated_tree_loads {corner} {
  set loads {}
  set queue [list [[$::block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set time [rise_arrival [sta::db_to_sta_pin $iterm] $corner]
      if {$time ne ""} { lappend loads [list $net $x $y $time] }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $loads
}

# Each macro clock pin is driven by a buffer of its own beside it, fed from the tree load whose
# clock, with the buffer's delay, comes closest to the pin's lead over the registers that feed
# its inputs, at the fast corner where hold binds. A load beyond the reach pays for its distance.
set tree_loads [ungated_tree_loads $fast_corner]
set dbu [$block getDbUnitsPerMicron]
proc nearest_tap {iterm target} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach load $::tree_loads {
    lassign $load net load_x load_y time
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($::dbu)}]
    set cost [expr {abs($time - $target) + 0.5 * max(0.0, $distance - $::macro_clock_reach)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $time $distance [expr {double($load_x) / $::dbu}] [expr {double($load_y) / $::dbu}]]
    }
  }
  lrange $best 1 end
}

set macro_feeders {}
set macro_buffers {}
foreach entry $macro_clock_pins {
  lassign $entry iterm inputs
  set inst [$iterm getInst]
  set feeders [feeding_registers $inst $inputs]
  set times [lmap name $feeders { rise_arrival [get_pins $name] $fast_corner }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lassign [nearest_tap $iterm [expr {$mean - $macro_clock_lead - $macro_clock_buffer_delay}]] net time distance x y
  $iterm connect $net
  set pin [sta::db_to_sta_pin $iterm]
  set name macro_clock_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName]_[$inst getName] _]
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -load_pins $pin -buffer_cell $macro_clock_buffer -buffer_name $name -net_name $name \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  dict set macro_feeders $pin $feeders
  dict set macro_buffers $pin [list $iterm $mean [[$iterm getNet] getFirstOutput]]
}
estimate_parasitics -placement

# a second pass moves each buffer to the tap that its measured delay asks for
dict for {pin entry} $macro_buffers {
  lassign $entry iterm mean output
  set buffer [$output getInst]
  set input [$buffer findITerm A]
  set delay [expr {[rise_arrival $pin $fast_corner] - [rise_arrival [sta::db_to_sta_pin $input] $fast_corner]}]
  lassign [nearest_tap $iterm [expr {$mean - $macro_clock_lead - $delay}]] net time distance x y
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
  puts [format "cts: %s from %s, %.1f um away, tap at %.1f ps, buffer and wire %.1f ps, registers at %.1f ps" \
    [get_full_name $pin] [$net getName] $distance $time $delay $mean]
}
detailed_placement
estimate_parasitics -placement

# slew and load limits, then setup at both corners and hold, each kept to the placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
stage_hook repaired
detailed_placement
check_placement
estimate_parasitics -placement

# macro clock lead over the registers that feed each pin, at every corner
set reports $::env(REPORTS_DIR)
set lines {}
dict for {pin feeders} $macro_feeders {
  set line [list [get_full_name $pin]]
  foreach corner $corner_names {
    set times [lmap name $feeders { rise_arrival [get_pins $name] $corner }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend line [format "%s %.1f" $corner [expr {$mean - [rise_arrival $pin $corner]}]]
  }
  lappend lines [join $line "  "]
}
set out [open $reports/cts_macro_clocks.rpt w]
puts $out [join $lines \n]
close $out
report_stage cts $reports
stage_hook reported

write_stage 6_1_cts
