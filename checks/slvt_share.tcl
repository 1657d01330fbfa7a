# limit of the specification, in percent of the instances
set slvt_limit 28.0

# the final layout, or the latest stage until there is one
set def [expr {[info exists ::env(SLVT_DEF)] ? $::env(SLVT_DEF) : ""}]
if {$def eq ""} {
  set def [file join $::env(RESULTS_DIR) 6_final.def]
  if {![file exists $def]} { set def [lindex [lsort -dictionary [glob -nocomplain -directory $::env(RESULTS_DIR) {[0-9]*.def}]] end] }
}
if {$def eq "" || ![file exists $def]} {
  puts "SLVT share: FAIL no layout [expr {$def eq "" ? "in $::env(RESULTS_DIR)" : $def}]"
  exit 1
}

source flow/libraries.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $def

# The share is taken both over the cells with a function and over all standard cells, tap,
# fill and decap cells included, and the higher one is judged.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set physical_names {TAPCELL* FILLER* DECAP*}
set counts [dict create L 0 SL 0 R 0 other 0]
set physical [dict create L 0 SL 0 R 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set flavour [expr {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> found] ? $found : "other"}]
  set kind counts
  if {[$master getType] in $physical_types} { set kind physical }
  foreach pattern $physical_names { if {[string match $pattern $name]} { set kind physical } }
  dict incr $kind $flavour
}

set logic [tcl::mathop::+ {*}[dict values $counts]]
set all [expr {$logic + [tcl::mathop::+ {*}[dict values $physical]]}]
if {$logic == 0} {
  puts "SLVT share: FAIL no standard cells in $def"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $logic}]
set share_all [expr {100.0 * ([dict get $counts SL] + [dict get $physical SL]) / $all}]
puts "SLVT share: layout $def"
puts [format "SLVT share: %-30s %8s %8s %8s %8s %8s" "" LVT SLVT RVT other total]
puts [format "SLVT share: %-30s %8d %8d %8d %8d %8d" "cells with a function" {*}[dict values $counts] $logic]
puts [format "SLVT share: %-30s %8d %8d %8d %8d %8d" "tap, fill and decap cells" {*}[dict values $physical] [expr {$all - $logic}]]
puts [format "SLVT share: %.2f%% of %d instances without tap, fill and decap cells, %.2f%% of all %d; limit %.0f%%" \
  $share $logic $share_all $all $slvt_limit]
if {[dict get $counts other]} { puts "SLVT share: note [dict get $counts other] cells of no known flavour are counted in the total" }
if {max($share, $share_all) > $slvt_limit} {
  puts "SLVT share: FAIL"
  exit 1
}
puts "SLVT share: pass"
