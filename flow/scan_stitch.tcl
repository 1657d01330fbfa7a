source flow/libraries.tcl
read_stage $::env(RESULTS_DIR)/3_global_place.odb
source flow/scan_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the port behind buffers, inverters and clock gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match $::clock_gate_pattern [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The netlist is flat, so the synchronizers are found by the instance names that the sources
# give their modules; a flop belongs to the innermost one on its path.
set synchronizer_instances {}
foreach source $::env(RTL_FILES) {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {match instance} [regexp -all -inline "\\m(?:[join $synchronizer_modules |])\\s+(\\w+)\\s*\\(" $text] {
    lappend synchronizer_instances $instance
  }
}
if {![llength $synchronizer_instances]} { error "scan stitch: no instance of $synchronizer_modules in the sources" }

proc synchronizer_group {inst} {
  set path [split [string map {\\ ""} [$inst getName]] .]
  for {set level [expr {[llength $path] - 2}]} {$level >= 0} {incr level -1} {
    if {[lindex $path $level] in $::synchronizer_instances} { return [join [lrange $path 0 $level] .] }
  }
  return ""
}

set flops {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match $scan_pattern [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set group [synchronizer_group $inst]
  if {$group ne ""} { dict lappend groups $group $inst }
}

# a first stage takes its D from outside its synchronizer, not from a flop of the same one
set first_stages {}
dict for {group members} $groups {
  foreach inst $members {
    set net [[$inst findITerm D] getNet]
    set source ""
    while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
      set source [$driver getInst]
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
    if {$source eq "" || $source ni $members} { lappend first_stages $inst }
  }
}
puts "scan stitch: [dict size $groups] synchronizers, [llength $first_stages] first stages"

set core_flops {}
set apb_flops {}
foreach inst $flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $chain_clock_core} {
    lappend core_flops $inst
  } elseif {$root eq $chain_clock_apb} {
    lappend apb_flops $inst
  } else {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
}

# Each chain takes a band of rows, runs west along its upper half and back east along its
# lower half, so that both ends lie near the scan ports on the east edge.
proc band_order {insts} {
  set located [lsort -integer -index 2 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr {[llength $located] / 2}]
  set lower [lsort -integer -increasing -index 1 [lrange $located 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $located $half end]]
  return [lmap entry [concat $upper $lower] { lindex $entry 0 }]
}

set chains [dict create $apb_chain [band_order $apb_flops]]
# the core takes every chain after the APB one that the ports provide
set last_core_chain [expr {[llength [get_ports $scan_in_port*]] - 1}]
set core_count [expr {$last_core_chain - $first_core_chain + 1}]
set per_chain [expr {([llength $core_flops] + $core_count - 1) / $core_count}]
# chains over the limit are still stitched, so that the layout goes on, and the floorplan
# check fails on them
if {$per_chain > $max_chain_length || [llength $apb_flops] > $max_chain_length} {
  puts "scan stitch: [llength $core_flops] core flops take chains of $per_chain, over the limit of $max_chain_length"
}
set by_height [lmap entry [lsort -integer -index 2 [lmap inst $core_flops { list $inst {*}[location $inst] }]] { lindex $entry 0 }]
for {set chain $first_core_chain} {$chain <= $last_core_chain} {incr chain} {
  set start [expr {($chain - $first_core_chain) * [llength $core_flops] / $core_count}]
  set end [expr {($chain - $first_core_chain + 1) * [llength $core_flops] / $core_count - 1}]
  dict set chains $chain [band_order [lrange $by_height $start $end]]
}

# no chain may end on a synchronizer's first stage
dict for {chain members} $chains {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $members $index] ni $first_stages} break
  }
  if {$index < 0} { error "scan stitch: chain $chain holds only first stages" }
  set last_flop [lindex $members $index]
  dict set chains $chain [concat [lreplace $members $index $index] [list $last_flop]]
}

set scan_nets 0
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# QN feeds the next flop's SI, so shifted data inverts at every flop of a chain
set tie_nets {}
dict for {chain members} $chains {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst QN]
  }
  set port_net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    if {$driver ne ""} {
      lappend tie_nets $port_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [location $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "scan stitch: chain $chain of [llength $members] flops"
}

# the tie cells that held the outputs low now drive nothing
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
global_connect

write_stage 4_scan_stitch
