# deliberate test bug: return and plaintext bits 64 and 128 trade places in the placed layout, so
# that a lane column holds bits side by side from the lower half, not one slice of each half
set layout [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/velvetleaf_ime_lanes2/pnr"}]/5_place.def
set file [open $layout]
set text [read $file]
close $file

foreach edge {mc fab} {
  set places {}
  foreach bit {64 128} {
    set port "${edge}_rsp_data\\\[$bit\\\]"
    set pattern "\n\\s*- $port \\+ NET $port \[^;\]*\\+ FIXED \\( (\\d+) \\d+ \\) N ;"
    if {![regexp -indices $pattern $text -> x]} { puts "no fixed pin ${edge}_rsp_data\[$bit\] in $layout"; exit 1 }
    lappend places $x
  }
  lassign $places first second
  set first_x [string range $text {*}$first]
  set second_x [string range $text {*}$second]
  if {[string length $first_x] != [string length $second_x]} { puts "pins ${edge}_rsp_data\[64\] and \[128\] differ in digits"; exit 1 }
  set text [string replace $text {*}$first $second_x]
  set text [string replace $text {*}$second $first_x]
  puts "$layout: ${edge}_rsp_data\[64\] and \[128\] traded x $first_x and $second_x"
}

# a new file renamed over the layout, so that a linked copy of it keeps the original
set file [open $layout.fault w]
puts -nonewline $file $text
close $file
file rename -force $layout.fault $layout
