# deliberate test bug: one fill cell of the spare layout's DEF moves one site east, as a
# rebuild of the spare stage could move it; the base layers then differ from the taped-out ones
set def [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/spares/pnr"}]/6_final.def
set site 54

set file [open $def]
set text [read $file]
close $file

if {![regexp -indices {\n\s*- (FILLER_[0-9_]+) \S+ (?:\+ SOURCE \S+ )?\+ PLACED \( ([0-9]+) [0-9]+ \)} $text -> name x]} {
  puts "no placed fill cell in $def"
  exit 1
}
set value [string range $text {*}$x]
set text [string replace $text {*}$x [expr {$value + $site}]]
puts "$def: fill cell [string range $text {*}$name] moved east by one site"

# a new file renamed over the DEF, so that a linked copy of it keeps the original
set file [open $def.fault w]
puts -nonewline $file $text
close $file
file rename -force $def.fault $def
