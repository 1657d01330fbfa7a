source flow/corners.tcl
read_corner_stage $::env(ECO_START) $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the router follows the nets that the patch touches from here on
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
reserve_macro_pin_edges $pin_strip $pin_strip_layers $pin_strip_adjustment
global_route -start_incremental

proc eco_fail {message} {
  puts "eco1: FAIL $message"
  exit 1
}

# the one instance whose name starts so, as the database writes it, and the net on one of its pins
proc only_inst {prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length $length $prefix [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { eco_fail "[llength $found] instances start with $prefix" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc register_output {pattern} { pin_net [only_inst $pattern] QN }

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# the net ahead of the buffers in front of a pin, and the load on it that leads to the pin, so that
# hold padding stays on the path
proc source_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [llength [loads_of $net]] != 1} { return [list $net $iterm] }
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
  }
}

# netlist patch, by the registers of the frozen RTL
set patch_cells {}
set patch_nets {}
set touched_nets {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { eco_fail "net $name exists" }
  $net setSigType SIGNAL
  lappend ::patch_nets $net
  return $net
}

proc new_cell {master name connections} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} { eco_fail "no cell $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell_master $name]
  if {$inst eq "NULL"} { eco_fail "instance $name exists" }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "$master has no pin $pin" }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  lappend ::patch_cells $inst
  return $inst
}

proc move_load {iterm net} {
  lappend ::touched_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [register_output "u_cfg.access_addr\\\[$bit\\\]\$"]
}
lassign [lreverse $address] qa11 qa10 qa9 qa8 qa7 qa6 qa5 qa4 qa3 qa2 qa1 qa0
set qwrite [register_output {u_cfg.access_write$}]
set qbusy [register_output {u_cfg.busy$}]
set qdata0 [register_output {u_cfg.access_wdata\[0\]$}]
set slverr_flop [only_inst {u_cfg.cross_slverr$}]
set rdata0_flop [only_inst {u_cfg.cross_rdata\[0\]$}]

# the access strobe: the one gate that takes busy and the direction alone
set strobe ""
foreach iterm [loads_of $qbusy] {
  set gate [$iterm getInst]
  set inputs {}
  foreach pin [$gate getITerms] {
    if {[$pin isInputSignal]} { lappend inputs [[$pin getNet] getName] }
  }
  if {[lsort $inputs] eq [lsort [list [$qbusy getName] [$qwrite getName]]]} {
    if {$strobe ne ""} { eco_fail "two gates take busy and the direction" }
    set strobe $gate
  }
}
if {$strobe eq "" || ![string match NOR2* [[$strobe getMaster] getName]]} { eco_fail "no NOR2 strobe of busy and the direction" }
set write [pin_net $strobe Y]
set write_loads [loads_of $write]
puts "eco1: write strobe [$strobe getName] with [llength $write_loads] loads"

# the core reset, active high, from the copy of its tree nearest the configuration registers
set reset_flop [only_inst {u_core_reset.u_sync.sync_out$}]
set reset_nets [list [pin_net $reset_flop QN] 1]
set candidates {}
while {[llength $reset_nets]} {
  set reset_nets [lassign $reset_nets net high]
  if {$high} { lappend candidates $net }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      lappend reset_nets [pin_net $inst Y] $high
    } elseif {[regexp {^INV} $name]} {
      lappend reset_nets [pin_net $inst Y] [expr {!$high}]
    }
  }
}
lassign [inst_box $slverr_flop] anchor_x anchor_y
set reset ""
set nearest 1e12
foreach net $candidates {
  set driver [driver_of $net]
  lassign [inst_box [$driver getInst]] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set reset $net
  }
}
puts "eco1: core reset from [$reset getName], [format %.1f [expr {double($nearest) / $dbu}]] um from the error register"

# lock register and its decode
set lock_n [new_net u_cfg.lock_n]
set zero_high [new_net u_cfg.zero_high]
set zero_low [new_net u_cfg.zero_low]
set lock_bits [new_net u_cfg.lock_bits]
set is_lock [new_net u_cfg.is_lock]
set lock_miss [new_net u_cfg.lock_miss]
set key_bits [new_net u_cfg.key_bits]
set is_keyed [new_net u_cfg.keyed]
set open_write [new_net u_cfg.open_write]
set data0 [new_net u_cfg.data0]
set set_n [new_net u_cfg.set_n]
set set_late [new_net u_cfg.set_late]
set lock_late [new_net u_cfg.lock_late]
set lock_next [new_net u_cfg.lock_next]
set blocked_write [new_net u_cfg.blocked_write]
set lock_read [new_net u_cfg.lock_read]
set slverr_next [new_net u_cfg.slverr_next]
set rdata0_next [new_net u_cfg.rdata0_next]

new_cell AND4x1_ASAP7_75t_L u_cfg.eco1_zero_high [list A $qa11 B $qa10 C $qa9 D $qa8 Y $zero_high]
new_cell AND4x1_ASAP7_75t_L u_cfg.eco1_zero_low [list A $qa7 B $qa6 C $qa1 D $qa0 Y $zero_low]
new_cell NOR3x1_ASAP7_75t_L u_cfg.eco1_lock_bits [list A $qa5 B $qa4 C $qa2 Y $lock_bits]
new_cell AND4x1_ASAP7_75t_L u_cfg.eco1_is_lock [list A $zero_high B $zero_low C $qa3 D $lock_bits Y $is_lock]
new_cell INVx1_ASAP7_75t_L u_cfg.eco1_lock_miss [list A $is_lock Y $lock_miss]
new_cell AO21x1_ASAP7_75t_L u_cfg.eco1_key_bits [list A1 $qa4 A2 $qa3 B $qa5 Y $key_bits]
new_cell AND3x1_ASAP7_75t_L u_cfg.eco1_keyed [list A $zero_high B $zero_low C $key_bits Y $is_keyed]
new_cell AND2x2_ASAP7_75t_L u_cfg.eco1_open_write [list A $write B $lock_n Y $open_write]
# The access registers run on the capture clock, which comes earlier than the lock register's
# leaf, and the response registers on a later one: a buffer on each side keeps their hold margin
# at the fast corner.
new_cell INVx1_ASAP7_75t_L u_cfg.eco1_data0 [list A $qdata0 Y $data0]
new_cell NAND3x1_ASAP7_75t_L u_cfg.eco1_set_n [list A $write B $is_lock C $data0 Y $set_n]
new_cell BUFx2_ASAP7_75t_L u_cfg.eco1_set_late [list A $set_n Y $set_late]
new_cell AOI21x1_ASAP7_75t_L u_cfg.eco1_lock_next [list A1 $lock_n A2 $set_late B $reset Y $lock_next]
new_cell BUFx2_ASAP7_75t_L u_cfg.eco1_lock_late [list A $lock_n Y $lock_late]
new_cell NOR2x1_ASAP7_75t_L u_cfg.eco1_blocked_write [list A $qwrite B $lock_late Y $blocked_write]
new_cell NOR2x1_ASAP7_75t_L u_cfg.eco1_lock_read [list A $lock_late B $lock_miss Y $lock_read]

# write enables of the staging words, SLOT and COMMIT take the open strobe
foreach iterm $write_loads { move_load $iterm $open_write }

# error and read data bit 0 gain their terms ahead of any hold padding on their inputs
lassign [source_of [$slverr_flop findITerm D]] slverr_old slverr_load
move_load $slverr_load $slverr_next
new_cell AO22x1_ASAP7_75t_L u_cfg.eco1_slverr_next [list A1 $blocked_write A2 $is_keyed B1 $slverr_old B2 $lock_miss Y $slverr_next]
lassign [source_of [$rdata0_flop findITerm D]] rdata0_old rdata0_load
move_load $rdata0_load $rdata0_next
new_cell AO21x1_ASAP7_75t_L u_cfg.eco1_rdata0_next [list A1 $qwrite A2 $lock_read B $rdata0_old Y $rdata0_next]
puts "eco1: error term ahead of [[$slverr_load getInst] getName]/[[$slverr_load getMTerm] getName], read term ahead of [[$rdata0_load getInst] getName]/[[$rdata0_load getMTerm] getName]"

# The lock register is a scan flop on an ungated clk leaf. Its chain is a clk chain through the
# configuration registers, never the apb_clk chain, since the two trees are not balanced in shift.
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
    set net [pin_net [$driver getInst] A]
  }
}

proc scan_successor {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    if {[is_buffer $inst]} {
      set next [scan_successor [pin_net $inst Y]]
      if {$next ne ""} { return $next }
    }
  }
  return ""
}

# the scan input port that a flop's chain starts at, and the flops ahead of it
proc chain_start {flop} {
  set count 0
  set net [pin_net $flop SI]
  while {1} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $count] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { eco_fail "the chain ahead of [$flop getName] has an undriven net [$net getName]" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} {
      incr count
      set net [pin_net $inst SI]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [pin_net $inst A]
    } else {
      eco_fail "the chain ahead of [$flop getName] passes [$inst getName]"
    }
  }
}

set lock_flop_name {u_cfg.lock_q$_SDFFE_PP0P_}
set chain_limit 400
set insertion ""
foreach inst [$block getInsts] {
  if {![string match {u_cfg.*} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [pin_net $inst CLK]
  if {[clock_source $leaf] ne "clk"} continue
  set next [scan_successor [pin_net $inst QN]]
  if {$next eq "" || [pin_net [$next getInst] CLK] ne $leaf} continue
  set insertion [list $inst $next $leaf]
  break
}
if {$insertion eq ""} { eco_fail "no two chained configuration flops on one ungated clk leaf" }
lassign $insertion chain_before chain_after clock_leaf
lassign [chain_start $chain_before] scan_port head_flops
if {![regexp {^scan_in\[([0-9]+)\]$} $scan_port -> chain_index]} { eco_fail "the chain starts at $scan_port" }

set stitch [open $::env(ECO_STITCH_REPORT)]
set base_lengths [dict create]
foreach line [split [read $stitch] \n] {
  if {[regexp {^scan stitch: chain ([0-9]+) of ([0-9]+) flops$} $line -> chain flops]} { dict set base_lengths $chain $flops }
}
close $stitch
if {![dict exists $base_lengths $chain_index]} { eco_fail "the stitch report has no chain $chain_index" }
set chain_length [expr {[dict get $base_lengths $chain_index] + 1}]
if {$chain_length > $chain_limit} { eco_fail "chain $chain_index would hold $chain_length flops" }

set lock_scan_in [$chain_after getNet]
set lock_flop [new_cell SDFHx1_ASAP7_75t_L $lock_flop_name [list D $lock_next SI $lock_scan_in SE [pin_net $chain_before SE] \
  CLK $clock_leaf QN $lock_n]]
move_load $chain_after $lock_n
puts "eco1: lock register on leaf [$clock_leaf getName], chain $chain_index after [$chain_before getName], $chain_length flops"
foreach chain [lsort -integer [dict keys $base_lengths]] {
  set flops [dict get $base_lengths $chain]
  if {$chain == $chain_index} { incr flops }
  puts "scan stitch: chain $chain of $flops flops"
}

# supplies of the new cells
global_connect
foreach inst $patch_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { eco_fail "[$inst getName] has no supply" }
  }
}

# Each new cell starts at the mean of the pins that it connects to, then legalizes into the
# free sites of a window around them, with every other cell held where it is.
set patch_names [lmap inst $patch_cells { $inst getName }]
set spots [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $patch_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set owner [[$other getInst] getName]
        if {$owner eq [$inst getName]} continue
        if {$owner in $patch_names} {
          if {[dict exists $spots $owner]} {
            lassign [dict get $spots $owner] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
    }
    if {[llength $xs]} { dict set spots [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] }
  }
}

# the window is centred on the cells' mean start and grows until its fill leaves room for them
set patch_width 0
set xs {}
set ys {}
foreach inst $patch_cells {
  lassign [dict get $spots [$inst getName]] x y
  lappend xs $x
  lappend ys $y
  incr patch_width [[$inst getMaster] getWidth]
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set window_half [expr {round(2.0 * $dbu)}]
set fill_pattern {^(FILLER|DECAP)}
while {1} {
  set window [list [expr {round($centre_x) - $window_half}] [expr {round($centre_y) - $window_half}] \
    [expr {round($centre_x) + $window_half}] [expr {round($centre_y) + $window_half}]]
  lassign $window wx0 wy0 wx1 wy1
  set fill {}
  set free 0
  foreach inst [$block getInsts] {
    if {![regexp $fill_pattern [[$inst getMaster] getName]]} continue
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} {
      lappend fill $inst
      incr free [expr {$x1 - $x0}]
    }
  }
  if {$free >= 4 * $patch_width} break
  incr window_half [expr {round(0.5 * $dbu)}]
}
set removed_fill [llength $fill]
foreach inst $fill { odb::dbInst_destroy $inst }
puts [format "eco1: window %.2f %.2f %.2f %.2f um, %d fill cells removed, %.2f um of row for %.2f um of cells" \
  [expr {double($wx0) / $dbu}] [expr {double($wy0) / $dbu}] [expr {double($wx1) / $dbu}] [expr {double($wy1) / $dbu}] \
  $removed_fill [expr {double($free) / $dbu}] [expr {double($patch_width) / $dbu}]]

# The legalizer found no room in the freed gaps, so each cell, widest first, takes the free run of
# sites nearest its start; a gap of one site left beside it takes the narrowest fill cell.
set runs {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  if {$row_y < $wy0 || [$box yMax] > $wy1} continue
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set left [expr {max($origin, $origin + $site * int(ceil(double($wx0 - $origin) / $site)))}]
  set right [expr {min([$box xMax], $origin + $site * int(floor(double($wx1 - $origin) / $site)))}]
  if {$right <= $left} continue
  set taken {}
  foreach inst [$block getInsts] {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {$y1 <= $row_y || $y0 >= [$box yMax] || $x1 <= $left || $x0 >= $right} continue
    lappend taken [list $x0 $x1]
  }
  set x $left
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span x0 x1
    if {$x0 > $x} { lappend runs [list $row_y [$row getOrient] $x [expr {min($x0, $right)}] $site] }
    set x [expr {max($x, $x1)}]
  }
  if {$x < $right} { lappend runs [list $row_y [$row getOrient] $x $right $site] }
}

set order [lsort -integer -decreasing -index 1 [lmap inst $patch_cells { list $inst [[$inst getMaster] getWidth] }]]
foreach item $order {
  lassign $item inst width
  lassign [dict get $spots [$inst getName]] sx sy
  set best ""
  set best_cost 1e18
  set index 0
  foreach run $runs {
    lassign $run row_y orient x0 x1 site
    if {$x1 - $x0 >= $width} {
      set x [expr {$x0 + $site * round(double(min(max($sx, $x0), $x1 - $width) - $x0) / $site)}]
      set cost [expr {abs($x - $sx) + abs($row_y - $sy)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $x]
      }
    }
    incr index
  }
  if {$best eq ""} { eco_fail "no free run of sites in the window for [$inst getName]" }
  lassign $best index x
  lassign [lindex $runs $index] row_y orient x0 x1 site
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  set runs [lreplace $runs $index $index [list $row_y $orient $x0 $x $site] [list $row_y $orient [expr {$x + $width}] $x1 $site]]
}
check_placement -verbose
foreach inst $patch_cells {
  lassign [$inst getLocation] x y
  lassign [dict get $spots [$inst getName]] sx sy
  if {$x < $wx0 || $x > $wx1 || $y < $wy0 || $y > $wy1} { eco_fail "[$inst getName] was placed outside the window" }
  puts [format "eco1: placed %s %s at %.3f %.3f um, %.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {(abs($x - $sx) + abs($y - $sy)) / $dbu}]]
}

# only the touched nets are routed again
global_route -end_incremental
set touched {}
foreach net $touched_nets {
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco1: [llength $patch_cells] cells and [llength $patch_nets] nets added, [llength $touched] nets touched"
detailed_route -output_drc $reports/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1
stage_hook eco1_routed
set violations [drt::detailed_route_num_drvs]

# the window filled again, then the whole layout checked
filler_placement $filler_masters
global_connect
check_placement
drt::check_drc -output_file $reports/eco1_final_drc.rpt
set markers 0
set report [open $reports/eco1_final_drc.rpt]
foreach line [split [read $report] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $report

write_stage 6_final
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_and_read $results/6_final.spef $extract_options

# paths through the patch and the lock register's clock against every register's
set patch_pins {}
foreach inst $patch_cells {
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst]] { lappend patch_pins $pin }
}
set patch_outputs [lmap inst $patch_cells { get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output" }]
foreach {corner side name} [list $slow_corner max setup $fast_corner min hold] {
  report_checks -through [concat {*}$patch_outputs] -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco1_patch_${name}.rpt
  set worst 1e9
  foreach path [find_timing_paths -through [concat {*}$patch_outputs] -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$path slack])}]
  }
  puts [format "eco1: worst %s slack through the patch at %s %.1f ps" $name $corner $worst]
}
set lock_clock [get_pins -of_objects [sta::db_to_sta_inst $lock_flop] -filter "direction == input && is_clock"]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} { lappend arrivals [expr {1e12 * [$path arrival]}] }
}
set path [sta::vertex_worst_arrival_path_rf [lindex [$lock_clock vertices] 0] rise max]
puts [format "eco1: lock register clock %.1f ps, registers %.1f to %.1f ps, latest corner" [expr {1e12 * [$path arrival]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_stage eco1 $reports [list router_violations $violations drc_markers $markers fill_removed $removed_fill]
stage_hook reported
