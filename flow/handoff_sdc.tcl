source flow/corners.tcl
set_thread_count 1
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach lib [corner_libraries [dict get $corner_tags $corner]] { read_liberty -corner $corner $lib }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(HANDOFF_LAYOUT)
foreach corner $corner_names { read_spef -corner $corner $::env(HANDOFF_SPEF_[string toupper $corner]) }

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
if {![array exists ::clock_arrival::chosen]} { error "no port budget was resolved to a register" }

# The reference registers, and the mean register arrival held to sign-off's figure of the same
# mode and corner, since a mean taken over other registers would shift every port budget.
package require json
set in [open $::env(HANDOFF_SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $in]] figures]
close $in
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {corner time} [dict get $pins $::clock_arrival::chosen($key)] {
    set mean [expr {1e12 * [dict get $means $corner]}]
    set figure clock_arrival_${clock}_$::env(HANDOFF_MODE)_[string toupper $corner]_ns
    if {![dict exists $figures $figure]} { error "sign-off has no figure $figure" }
    set signed [expr {1e3 * [dict get $figures $figure]}]
    if {abs($mean - $signed) > 1.0} {
      error [format "mean arrival of %s at %s is %.1f ps here, %.1f ps in sign-off" $clock $corner $mean $signed]
    }
    lappend arrivals [format "%s %.1f ps (register %+.1f)" $corner $mean [expr {1e12 * $time - $mean}]]
  }
  lappend notes "$clock budgets from $label, mean register arrival [join $arrivals {, }]"
}

with_output_to_variable units { report_units }
if {![regexp {time 1(\S+)} $units -> time_unit] || ![regexp {capacitance 1(\S+)} $units -> load_unit]} {
  error "units not found in: $units"
}
set body $::env(HANDOFF_OUT).body
write_sdc -digits 3 $body
set in [open $body]
set text [read $in]
close $in
set out [open $::env(HANDOFF_OUT) w]
puts $out "# mode $::env(HANDOFF_MODE) of $::env(TOP), from $::env(HANDOFF_MODE_SDC) on $::env(HANDOFF_LAYOUT)"
foreach note $notes { puts $out "# $note" }
puts $out "set_units -time $time_unit -capacitance $load_unit"
puts -nonewline $out $text
close $out
file delete $body
puts "handoff sdc: $::env(HANDOFF_MODE) [join $notes {; }]"
