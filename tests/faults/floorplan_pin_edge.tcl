# deliberate test bug: the APB pin apb_pready is placed on the east edge of the placed layout,
# mirrored from its place on the west edge
set layout [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/5_place.def
set port apb_pready

set file [open $layout]
set text [read $file]
close $file
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) \d+ \) ;} $text -> die_x1]} { puts "no die area in $layout"; exit 1 }
set pattern "(\n\\s*- $port \\+ NET $port \[^;\]*\\+ FIXED \\( )(\\d+)( \\d+ \\) N ;)"
if {![regexp -indices $pattern $text -> head x tail]} { puts "no fixed pin $port in $layout"; exit 1 }
set west_x [string range $text {*}$x]
set east_x [expr {$die_x1 - $west_x}]
set text [string replace $text {*}$x $east_x]
puts "$layout: $port moved from x $west_x to x $east_x"

# a new file renamed over the layout, so that a linked copy of it keeps the original
set file [open $layout.fault w]
puts -nonewline $file $text
close $file
file rename -force $layout.fault $layout
