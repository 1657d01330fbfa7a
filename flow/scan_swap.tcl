source flow/libraries.tcl
read_stage $::env(RESULTS_DIR)/1_floorplan.odb
source flow/scan_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set ground [$block findNet VSS]

# The scan twin keeps D, CLK and QN, so the function holds. Its extra pins rule out an in-place
# swap: the flop is built anew under its own name and in its own placement region. SI stays on
# ground until the chains are stitched after global placement, where each input takes the
# previous flop's QN.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $unswappable_patterns {
    if {[string match $pattern $master_name]} { error "scan swap: $master_name ([$inst getName]) has no scan twin" }
  }
  if {[string match $flop_pattern $master_name]} { lappend flops $inst }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} { $group addInst $flop }
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $ground
}
global_connect
puts "scan swap: [llength $flops] flops"

write_stage 2_scan_swap
