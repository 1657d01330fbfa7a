# deliberate test bug: the key table is turned by 180 degrees in place in the placed layout,
# so its pins face away from the spine's logic
set layout [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/5_place.def
set macro u_key_table.u_sram.u_macro

set file [open $layout]
set text [read $file]
close $file
set pattern "(\n\\s*- [string map {. \\.} $macro] fakeram7_64x256 \\+ FIXED \\( \\d+ \\d+ \\)) N "
if {![regsub $pattern $text {\1 S } text]} { puts "no macro $macro in R0 in $layout"; exit 1 }
puts "$layout: $macro turned to R180"

# a new file renamed over the layout, so that a linked copy of it keeps the original
set file [open $layout.fault w]
puts -nonewline $file $text
close $file
file rename -force $layout.fault $layout
