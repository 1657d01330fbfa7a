# deliberate test bug: the trial top's instances stand 2.4 um apart, well below the least gap of
# the integration notes, so a channel has too few tracks for its APB and scan nets
set settings [expr {[info exists ::env(TRIAL_SETTINGS)] ? $::env(TRIAL_SETTINGS) : "checks/top_trial_settings.tcl"}]
# a part of another width names a gap that keeps its pitch on the track grid
set gap_um [expr {[info exists ::env(FAULT_GAP)] ? $::env(FAULT_GAP) : 2.400}]

set file [open $settings]
set text [read $file]
close $file
if {![regsub -line {^set instance_gap [0-9.]+$} $text "set instance_gap $gap_um" text]} {
  puts "no instance gap in $settings"
  exit 1
}
puts "$settings: instance gap narrowed to $gap_um um"

# a new file renamed over the settings, so that a linked copy of them keeps the original
set file [open $settings.fault w]
puts -nonewline $file $text
close $file
file rename -force $settings.fault $settings
