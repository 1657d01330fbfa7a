source flow/corners.tcl
read_corner_stage $::env(ECO_START) $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
reserve_macro_pin_edges $pin_strip $pin_strip_layers $pin_strip_adjustment
global_route -start_incremental

proc eco_fail {message} {
  puts "eco2: FAIL $message"
  exit 1
}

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

proc only_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { eco_fail "no net $name" }
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# registers of the frozen RTL, which hold only QN, and the nets that ECO1 built
proc register_output {pattern} { pin_net [only_inst $pattern] QN }
foreach bit {2 3 4 5} { set qa$bit [register_output "u_cfg.access_addr\\\[$bit\\\]\$"] }
set qwrite [register_output {u_cfg.access_write$}]
set zero_high [only_net u_cfg.zero_high]
set zero_low [only_net u_cfg.zero_low]
set slverr_next [only_net u_cfg.slverr_next]
set slverr_flop [only_inst {u_cfg.cross_slverr$}]
set slverr_loads [loads_of $slverr_next]
if {[llength $slverr_loads] != 1} { eco_fail "u_cfg.slverr_next has [llength $slverr_loads] loads" }
set slverr_load [lindex $slverr_loads 0]

# A spare is free while every input is on its cluster's tie net. The cluster nearest the error
# register with every cell that the change needs free is used.
set needed {xor nor0 nor1 and nand0 nand1 inv0 aoi22 or}
proc free_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return 0 }
  regexp {^(spare_[0-9]+)_} $name -> cluster
  set tie [[ord::get_db_block] findNet ${cluster}_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}
lassign [$slverr_flop getLocation] anchor_x anchor_y
set chosen ""
set nearest 1e18
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> cluster]} continue
  set complete 1
  foreach label $needed { if {![free_spare ${cluster}_$label]} { set complete 0; break } }
  if {!$complete} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set chosen $cluster
  }
}
if {$chosen eq ""} { eco_fail "no spare cluster has the cells the change needs" }
set tie [only_net ${chosen}_low]
puts [format "eco2: cluster %s, %.1f um from the error register" $chosen [expr {double($nearest) / $dbu}]]

# the change, on spare cells alone
set touched [list $tie]
set new_nets {}
set used {}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { eco_fail "net $name exists" }
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc use_spare {label connections} {
  set inst [[ord::get_db_block] findInst ${::chosen}_$label]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    lappend ::touched $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $::tie} { eco_fail "[$inst getName]/[[$iterm getMTerm] getName] is still tied" }
  }
  lappend ::used $inst
}

# STATUS, VALID_LO and VALID_HI: access_addr[11:6] and [1:0] zero (ECO1's zero_high and zero_low),
# bit 5 set, and [4:2] 010, 011 or 100
set bits_differ [new_net u_cfg.eco2_bits_differ]
set bits_42 [new_net u_cfg.eco2_bits_42]
set write_5 [new_net u_cfg.eco2_write_5]
set zero [new_net u_cfg.eco2_zero]
set outside_n [new_net u_cfg.eco2_outside_n]
set bits_42_n [new_net u_cfg.eco2_bits_42_n]
set low_bits_n [new_net u_cfg.eco2_low_bits_n]
set read_only_write [new_net u_cfg.eco2_read_only_write]
set slverr_eco2 [new_net u_cfg.eco2_slverr_next]

use_spare xor [list A $qa4 B $qa3 Y $bits_differ]
use_spare nor0 [list A $qa4 B $qa2 Y $bits_42]
use_spare nor1 [list A $qa5 B $qwrite Y $write_5]
use_spare and [list A $zero_high B $zero_low Y $zero]
use_spare nand0 [list A $zero B $write_5 Y $outside_n]
use_spare inv0 [list A $bits_42 Y $bits_42_n]
use_spare nand1 [list A $bits_differ B $bits_42_n Y $low_bits_n]
use_spare aoi22 [list A1 $outside_n A2 $outside_n B1 $low_bits_n B2 $low_bits_n Y $read_only_write]

# the error gains its term ahead of whatever ECO1's term drives
lappend touched $slverr_next
$slverr_load disconnect
$slverr_load connect $slverr_eco2
use_spare or [list A $slverr_next B $read_only_write Y $slverr_eco2]
puts "eco2: error term ahead of [[$slverr_load getInst] getName]/[[$slverr_load getMTerm] getName]"
puts "eco2: spares used [join [lmap inst $used { $inst getName }] { }]"

# only the touched nets are routed again; no cell moves and no fill changes
global_route -end_incremental
set nets {}
foreach net $touched {
  if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2: [llength $used] spare cells used, [llength $new_nets] nets added, [llength $nets] nets touched"
detailed_route -output_drc $reports/eco2_drc.rpt -droute_end_iter $route_iterations -verbose 1
stage_hook eco2_routed
set violations [drt::detailed_route_num_drvs]

check_placement
drt::check_drc -output_file $reports/eco2_final_drc.rpt
set markers 0
set report [open $reports/eco2_final_drc.rpt]
foreach line [split [read $report] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $report

write_stage 6_final
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_and_read $results/6_final.spef $extract_options

# paths through the change
set outputs {}
foreach inst $used {
  lappend outputs {*}[get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"]
}
foreach {corner side name} [list $slow_corner max setup $fast_corner min hold] {
  report_checks -through $outputs -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco2_patch_${name}.rpt
  set worst 1e9
  foreach path [find_timing_paths -through $outputs -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, 1e12 * [$path slack])}]
  }
  puts [format "eco2: worst %s slack through the change at %s %.1f ps" $name $corner $worst]
}

# chains are those of the start
set stitch [open $::env(ECO_STITCH_REPORT)]
foreach line [split [read $stitch] \n] {
  if {[regexp {^scan stitch: chain [0-9]+ of [0-9]+ flops$} $line]} { puts $line }
}
close $stitch
report_stage eco2 $reports [list router_violations $violations drc_markers $markers spares_used [llength $used] nets_touched [llength $nets]]
stage_hook reported
