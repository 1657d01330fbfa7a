# deliberate test bug: the LEF abstract's pin fab_rsp_data[100] is one M5 track east of the
# layout's, so it no longer stands above its return bit mc_rsp_data[100]; FAULT_PIN moves another
# pin of the north or south edge instead
set abstract [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/views/velvetleaf_ime.lef
set pin [expr {[info exists ::env(FAULT_PIN)] ? $::env(FAULT_PIN) : "fab_rsp_data\[100\]"}]
set shift_um 0.048

set file [open $abstract]
set text [read $file]
close $file

set start [string first "PIN $pin\n" $text]
set end [string first "END $pin\n" $text]
if {$start < 0 || $end < 0} { puts "no pin $pin in $abstract"; exit 1 }
if {![regexp -indices -start $start {RECT\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)} $text -> left right]
    || [lindex $right 1] > $end} {
  puts "no rectangle in pin $pin of $abstract"
  exit 1
}
foreach range [list $right $left] {
  set value [string range $text {*}$range]
  set text [string replace $text {*}$range [format %.3f [expr {$value + $shift_um}]]]
}
puts "$abstract: pin $pin moved east by $shift_um um"

# a new file renamed over the abstract, so that a linked copy of it keeps the original
set file [open $abstract.fault w]
puts -nonewline $file $text
close $file
file rename -force $abstract.fault $abstract
