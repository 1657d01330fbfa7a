# deliberate test bug: the TT view's late clock-to-output arc of fab_rsp_valid is 10 ps later
# on its rising edge than the routed block
set view [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/views/velvetleaf_ime_tt.lib
set port fab_rsp_valid
set shift_ps 10.0

set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit : "1ps"} $text]} { puts "$view is not in ps"; exit 1 }

# the late arc is the group without an sdf_cond
set start [string first "pin(\"$port\")" $text]
set end [string first "\n    pin(" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} { puts "no pin $port in $view"; exit 1 }
set group_start [string first "timing()" $text $start]
while {$group_start >= 0 && $group_start < $end} {
  set next [string first "timing()" $text [expr {$group_start + 1}]]
  set group_end [expr {$next < 0 || $next > $end ? $end : $next}]
  if {[string first sdf_cond [string range $text $group_start $group_end]] < 0} break
  set group_start $next
}
if {$group_start < 0 || $group_start >= $end} { puts "no late arc at $port"; exit 1 }
if {![regexp -indices -start $group_start {cell_rise\(\w+\) \{\s*values\(([^)]*)\)} $text -> values]
    || [lindex $values 0] > $group_end} {
  puts "no cell_rise table in the late arc of $port"
  exit 1
}
lassign $values first last
set table [string range $text $first $last]
regsub -all {[-0-9.eE+]+} $table {[format %.2f [expr {&+$shift_ps}]]} moved
set moved [subst -nobackslashes -novariables $moved]
puts "$view: late cell_rise of $port moved by $shift_ps ps"
set text [string replace $text $first $last $moved]

# a new file renamed over the view, so that a linked copy of it keeps the original
set file [open $view.fault w]
puts -nonewline $file $text
close $file
file rename -force $view.fault $view
