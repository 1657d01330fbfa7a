# deliberate test bug: every cell of the four cipher lanes, or of the units that FAULT_UNITS
# names, is swapped from LVT to SLVT, as a timing repair without the SLVT bar would do
set units [expr {[info exists ::env(FAULT_UNITS)] ? $::env(FAULT_UNITS) : {g_lane\\\[\d\\\]}}]
set results [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set layout [file join $results 6_final.def]
if {![file exists $layout]} { set layout [lindex [lsort -dictionary [glob -nocomplain -directory $results {[0-9]*.def}]] end] }
if {$layout eq ""} { puts "no layout in $results"; exit 1 }

set input [open $layout]
set output [open $layout.fault w]
set inside 0
set swapped 0
while {[gets $input line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1 }
  if {[string match "END COMPONENTS*" $line]} { set inside 0 }
  if {$inside && [regexp "^(\\s*- (?:$units)\\.\\S+ \\S+_ASAP7_75t_)L( .*)\$" $line -> head tail]} {
    set line ${head}SL$tail
    incr swapped
  }
  puts $output $line
}
close $input
close $output
if {!$swapped} { puts "no LVT lane cells in $layout"; exit 1 }
puts "$layout: $swapped lane cells swapped to SLVT"

# a new file renamed over the layout, so that a linked copy of it keeps the original
file rename -force $layout.fault $layout
