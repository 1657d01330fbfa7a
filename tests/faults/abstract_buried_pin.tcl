# deliberate test bug: the LEF abstract obstructs pin fab_rsp_data[100] again, as the abstract
# writer draws it, so a top router finds no access to it
set abstract [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/views/velvetleaf_ime.lef
set pin {fab_rsp_data[100]}

set file [open $abstract]
set text [read $file]
close $file

set start [string first "PIN $pin\n" $text]
set end [string first "END $pin\n" $text]
if {$start < 0 || $end < 0} { puts "no pin $pin in $abstract"; exit 1 }
if {![regexp -start $start {LAYER\s+(\S+)\s*;\s*RECT\s+([-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+)} $text -> layer box]} {
  puts "no rectangle in pin $pin of $abstract"
  exit 1
}
set obstructions [string first "\n  OBS\n" $text]
set layer_line [string first "\n    LAYER $layer ;\n" $text $obstructions]
if {$obstructions < 0 || $layer_line < 0} { puts "no $layer obstructions in $abstract"; exit 1 }
set at [expr {$layer_line + [string length "\n    LAYER $layer ;"]}]
set text [string replace $text $at $at "\n     RECT  $box ;\n"]
puts "$abstract: $layer obstruction over pin $pin at $box"

# a new file renamed over the abstract, so that a linked copy of it keeps the original
set file [open $abstract.fault w]
puts -nonewline $file $text
close $file
file rename -force $abstract.fault $abstract
