# deliberate test bug: one scan flop's SI is stitched to the net that feeds its predecessor, so
# the predecessor drops out of its chain and the chain is one flop shorter than the stitch reports
set results [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [file join $results 6_final.v]
if {![file exists $netlist]} { set netlist [file join $results velvetleaf_ime.v] }

set file [open $netlist]
set text [read $file]
close $file

# scan flops with their scan input, and the flop behind each QN net
set scan_inputs [dict create]
set statements [dict create]
set flop_of [dict create]
foreach {statement master name pins} [regexp -all -inline -indices {\n\s*(SDFH\w+)\s+(\\\S+ |\w+)\s*\(([^;]*)\);} $text] {
  set name [string trim [string range $text {*}$name]]
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} [string range $text {*}$pins]] {
    dict set connections $pin $net
  }
  if {![dict exists $connections SI] || ![dict exists $connections QN]} continue
  dict set scan_inputs $name [dict get $connections SI]
  dict set statements $name $statement
  dict set flop_of [dict get $connections QN] $name
}

# first flop, by name, whose predecessor in the chain is a flop fed by another net
set chosen ""
foreach name [lsort [dict keys $scan_inputs]] {
  set net [dict get $scan_inputs $name]
  if {![dict exists $flop_of $net]} continue
  set predecessor [dict get $flop_of $net]
  if {$predecessor eq $name} continue
  set feed [dict get $scan_inputs $predecessor]
  if {[string match scan_in* $feed]} continue
  set chosen $name
  break
}
if {$chosen eq ""} { puts "no scan flop fed straight from another in $netlist"; exit 1 }

lassign [dict get $statements $chosen] first last
set statement [string range $text $first $last]
set feed_text [expr {[string match \\\\* $feed] ? "$feed " : $feed}]
if {![regsub {\.SI\([^()]*\)} $statement [string map {\\ \\\\ & \\&} ".SI($feed_text)"] damaged]} { puts "cannot rewrite $chosen"; exit 1 }
set text [string replace $text $first $last $damaged]
puts "$netlist: $chosen takes its scan input from $feed, so $predecessor leaves the chain"

# a new file renamed over the netlist, so that a linked copy of it keeps the original
set file [open $netlist.fault w]
puts -nonewline $file $text
close $file
file rename -force $netlist.fault $netlist
