# deliberate test bug: a clock leaf buffer of the final layout is swapped for a delay cell,
# which pushes the clock latency of the registers behind it
# the build's defaults where make has not set them
if {![info exists ::env(TOP)]} { set ::env(TOP) velvetleaf_ime }
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
source flow/libraries.tcl
set_thread_count 4

# registers behind the leaf, by the RTL's name: cipher state of a lane unless named
set sinks [expr {[info exists ::env(FAULT_SINKS)] ? $::env(FAULT_SINKS) : "g_lane*.u_lane.state_e*"}]

# The delay cell has the leaf buffer's outline and pin columns, so the routed wires still reach
# its pins and the extraction keeps the net whole.
set leaf_buffer BUFx4_ASAP7_75t_L
set delay_cell HB4xp67_ASAP7_75t_L
set layout [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/6_final.def

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $layout
set block [ord::get_db_block]

# first leaf buffer, by name, whose registers all match
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $leaf_buffer} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [string match clknet_leaf_* [$net getName]]} { dict set leaves [$inst getName] $inst }
}
set chosen ""
foreach name [lsort [dict keys $leaves]] {
  set inst [dict get $leaves $name]
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  set matched [llength $loads]
  foreach load $loads {
    if {![string match $sinks [string map {\\ ""} [$load getName]]]} { set matched 0 }
  }
  if {$matched} { set chosen $inst; break }
}
if {$chosen eq ""} { puts "no clock leaf drives only $sinks"; exit 1 }
puts "delay cell at [$chosen getName] ([[$chosen getMaster] getName]), [llength $loads] registers"
$chosen swapMaster [[ord::get_db] findMaster $delay_cell]

# with more levels, the buffers of the leaf's outline in front of it are swapped as well
set levels [expr {[info exists ::env(FAULT_LEVELS)] ? $::env(FAULT_LEVELS) : 1}]
for {set level 1} {$level < $levels} {incr level} {
  set driver [[[$chosen findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $leaf_buffer} {
    puts "no buffer of the leaf's outline $level levels in front of it"
    exit 1
  }
  set chosen [$driver getInst]
  puts "delay cell at [$chosen getName], $level levels in front"
  $chosen swapMaster [[ord::get_db] findMaster $delay_cell]
}

# a new file renamed over the layout, so that a linked copy of it keeps the original
write_def $layout.fault
file rename -force $layout.fault $layout
