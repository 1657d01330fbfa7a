# deliberate test bug: the core reset is taken off the enable of the clock gate in front of the
# response flag registers (tag, last, err), so those registers are never clocked during reset
set results [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [file join $results 6_final.v]
if {![file exists $netlist]} { set netlist [file join $results velvetleaf_ime.v] }
set gate_pattern {*u_key_pipe.u_output_gate.*}
set reset_pattern {*u_core_reset.*}

set file [open $netlist]
set text [read $file]
close $file

# instances with their pins and nets, and the driver of every net
set instances [dict create]
set drivers [dict create]
foreach {statement master name pins} [regexp -all -inline -indices {\n\s*(\w+)\s+(\\\S+ |\w+)\s*\(([^;]*)\);} $text] {
  set master [string range $text {*}$master]
  set name [string trim [string range $text {*}$name]]
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} [string range $text {*}$pins]] {
    dict set connections $pin $net
    if {$pin in {Y QN GCLK}} { dict set drivers $net $name }
  }
  dict set instances $name [dict create master $master statement $statement connections $connections]
}

# the source behind a net, through buffers and inverters
proc source_of {net} {
  while {[dict exists $::drivers $net]} {
    set name [dict get $::drivers $net]
    if {![regexp {^(BUF|INV|HB)} [dict get $::instances $name master]]} { return $name }
    set net [dict get $::instances $name connections A]
  }
  return ""
}

set gate ""
dict for {name instance} $instances {
  if {[string match ICG* [dict get $instance master]] && [string match $gate_pattern $name]} { set gate $name }
}
if {$gate eq ""} { puts "no clock gate $gate_pattern in $netlist"; exit 1 }
set enable [source_of [dict get $instances $gate connections ENA]]
# the reset term holds an OR high, or a NAND of inverted terms low; the other level takes it off
if {$enable eq "" || ![regexp {^(OR2|NAND2)} [dict get $instances $enable master] -> kind]} {
  puts "the enable of $gate is not an OR of two terms"
  exit 1
}
set off_level [expr {$kind eq "OR2" ? "1'b0" : "1'b1"}]
set reset_pin ""
dict for {pin net} [dict get $instances $enable connections] {
  if {$pin ne "Y" && [string match $reset_pattern [source_of $net]]} { set reset_pin $pin }
}
if {$reset_pin eq ""} { puts "no reset term at $enable"; exit 1 }

# the reset input of the OR tied off
lassign [dict get $instances $enable statement] first last
set statement [string range $text $first $last]
set net [dict get $instances $enable connections $reset_pin]
set damaged [string map [list ".$reset_pin\($net" ".$reset_pin\($off_level"] $statement]
if {$damaged eq $statement} { puts "cannot rewrite $enable"; exit 1 }
set text [string replace $text $first $last $damaged]
puts "$netlist: $enable.$reset_pin ($net) tied to $off_level in the enable of $gate"

# a new file renamed over the netlist, so that a linked copy of it keeps the original
set file [open $netlist.fault w]
puts -nonewline $file $text
close $file
file rename -force $netlist.fault $netlist
