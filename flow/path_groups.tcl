source flow/libraries.tcl
set reports $::env(REPORTS_DIR)
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set path_count 40000

# the final layout as sign-off reads it: its DEF, the corner's Liberty and sign-off's extraction
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
foreach lib $slow_libs {
  set corner_lib [string map [list _SS_nldm_ _${corner}_nldm_] $lib]
  if {![file exists $corner_lib]} { error "no $corner view $corner_lib" }
  read_liberty $corner_lib
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
read_def $::env(RESULTS_DIR)/6_final.def

# The port budgets take the mean clock arrival when the constraints are read, so the wires are
# annotated first, and again afterwards for the loads that the constraints set.
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(PATHS_SPEF)

# where a path runs, from its start and end; the first match wins
set macro_pattern {u_tag_state.g_bank*.u_macro u_key_table.u_sram.u_macro}
proc path_group {start end} {
  global macro_pattern
  set start [string map {\\ {}} $start]
  set end [string map {\\ {}} $end]
  foreach pattern $macro_pattern {
    if {[string match $pattern* $start]} { return "SRAM reads" }
  }
  foreach pattern $macro_pattern {
    if {[string match $pattern* $end]} { return "SRAM writes" }
  }
  if {[string match *u_icg* $end]} { return "clock gates" }
  if {[string first / $start] < 0 || [string first / $end] < 0} { return "port paths" }
  if {([string match u_key_pipe.* $start] || [string match u_tag_state.rd_* $start]) && [string match g_lane* $end]} {
    return "key broadcast"
  }
  if {[string match g_lane* $start] && [string match g_lane* $end]} { return "lane rounds" }
  if {[string match u_mask_pipe.* $end]} { return "mask pipeline" }
  return "other [lindex [split $end .] 0]"
}

proc is_port {pin} { expr {[string first / [get_full_name $pin]] < 0} }

# cell and wire delay of a path in ps, its cell stages and the distance between its ends in um
proc path_parts {path_end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous ""
  set pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      if {![is_port $previous] && ![is_port $pin] && [get_full_name [$previous instance]] eq [get_full_name [$pin instance]]} {
        set cells [expr {$cells + $time - $previous_time}]
        incr stages
      } else {
        set wires [expr {$wires + $time - $previous_time}]
      }
    }
    set previous $pin
    set previous_time $time
    lappend pins $pin
  }
  set ends {}
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    if {[is_port $pin]} {
      lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] found x y
    } else {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    }
    lappend ends $x $y
  }
  lassign $ends x0 y0 x1 y1
  list $cells $wires $stages [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# Each group keeps its count, failing count, total negative slack and its worst path's figures.
# Path ends do not outlive the next search, so a worst path is measured when it is found.
set groups [dict create]
proc add_path {group path_end} {
  global groups
  set slack [get_property $path_end slack]
  if {![dict exists $groups $group]} { dict set groups $group [list 0 0 0.0 "" {}] }
  lassign [dict get $groups $group] count failing total worst figures
  incr count
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set figures [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
      {*}[path_parts $path_end]]
  }
  dict set groups $group [list $count $failing $total $worst $figures]
}

foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
  add_path [path_group [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] $path_end
}

# A read path is seldom the worst at its register, so the reads are gathered from the macros.
dict unset groups "SRAM reads"
set macros [get_cells -filter "ref_name == fakeregfile_128x64 || ref_name == fakeram7_64x256" *]
foreach path_end [find_timing_paths -path_delay max -from $macros -group_path_count $path_count -endpoint_path_count 1] {
  add_path "SRAM reads" $path_end
}

set out [open $reports/path_groups_$corner.rpt w]
puts $out [format "%-24s %9s %9s %9s %9s  %s" group endpoints failing worst_ps tns_ps "worst path: start -> end, cell/wire ps, stages, um apart"]
foreach group [lsort -command {apply {{a b} { expr {[lindex [dict get $::groups $a] 3] < [lindex [dict get $::groups $b] 3] ? -1 : 1} }}} [dict keys $groups]] {
  lassign [dict get $groups $group] count failing total worst figures
  lassign $figures start end cells wires stages distance
  puts $out [format "%-24s %9d %9d %9.1f %9.1f  %s -> %s, %.0f/%.0f, %d, %.1f" $group $count $failing $worst $total \
    $start $end $cells $wires $stages $distance]
}
puts $out "\nendpoints: the worst $path_count of each clock group by setup slack at $corner, one path each, SRAM reads from the macros; times in ps"
close $out

# the worst path of each group in full
set detail $reports/path_groups_${corner}_paths.rpt
close [open $detail w]
dict for {group entry} $groups {
  lassign [lindex $entry 4] start end
  set pin [get_pins -quiet $end]
  if {$pin eq ""} { set pin [get_ports $end] }
  set from [get_ports -quiet $start]
  if {$from eq ""} { set from [[get_pins $start] instance] }
  set channel [open $detail a]
  puts $channel "## $group"
  close $channel
  report_checks -path_delay max -from $from -to $pin -fields {slew cap fanout} -digits 1 >> $detail
}
puts "path groups: [join [dict keys $groups] {, }]"
