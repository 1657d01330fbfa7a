# deliberate test bug: a macro in R0, the key table unless FAULT_MACRO names another as the DEF
# does, is turned by 180 degrees in place in the placed layout, so its pins face away from its logic
set layout [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]/5_place.def
set macro [expr {[info exists ::env(FAULT_MACRO)] ? $::env(FAULT_MACRO) : "u_key_table.u_sram.u_macro"}]

set file [open $layout]
set text [read $file]
close $file
regsub -all {[][\\.^$*+?(){}|]} $macro {\\&} quoted
set pattern "(\n\\s*- $quoted \\S+ \\+ FIXED \\( \\d+ \\d+ \\)) N "
if {![regsub $pattern $text {\1 S } text]} { puts "no macro $macro in R0 in $layout"; exit 1 }
puts "$layout: $macro turned to R180"

# a new file renamed over the layout, so that a linked copy of it keeps the original
set file [open $layout.fault w]
puts -nonewline $file $text
close $file
file rename -force $layout.fault $layout
