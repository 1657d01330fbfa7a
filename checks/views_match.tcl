# targets of the specification, in ps
set tolerance 5.0
set corners {ss tt ff}
set clocks {clk apb_clk}
set sessions_at_once 3

# Contexts: the views' own constraints with ideal ports, the locked drivers on every input and
# clock port, and those drivers with a second load of 20 fF on every output (twice the largest
# locked load), so that the tables are also read away from their first point. Each session reads
# the layout once and times its contexts in turn.
set context_kinds {
  plain {setup hold output_max output_min latency_max latency_min}
  locked {setup hold output_max output_min}
  load {output_max output_min}
}
set sessions {plain locked}
set second_load 20.0

set top $::env(TOP)
set views $::env(VIEWS_DIR)
set results $::env(VIEWS_RESULTS)
file mkdir $results

proc view_library {corner} { return [file join $::views ${::top}_$corner.lib] }
proc session_name {side corner session} { return ${side}_${corner}_$session }
proc session_sdc {session} { return [expr {$session eq "plain" ? $::env(VIEWS_SDC) : $::env(VIEWS_LOCKED_SDC)}] }

# worst time of a pin's paths by edge, in ps; required times of unconstrained paths are left out
proc pin_times {pin side what} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set time [expr {1e12 * [[$paths next] $what]}]
      if {abs($time) > 1e9} continue
      if {![dict exists $found $edge]} {
        dict set found $edge $time
      } elseif {($what eq "required") == ($side eq "max")} {
        dict set found $edge [expr {min($time, [dict get $found $edge])}]
      } else {
        dict set found $edge [expr {max($time, [dict get $found $edge])}]
      }
    }
    $paths finish
  }
  return $found
}

# required times at the inputs and arrivals at the outputs, by port and edge
proc port_figures {} {
  global clocks
  set figures {}
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set pin [sta::get_port_pin_error port $name]
    dict for {edge time} [pin_times $pin max required] { dict set figures setup "$name $edge" $time }
    dict for {edge time} [pin_times $pin min required] { dict set figures hold "$name $edge" $time }
  }
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error port $name]
    dict for {edge time} [pin_times $pin max arrival] { dict set figures output_max "$name $edge" $time }
    dict for {edge time} [pin_times $pin min arrival] { dict set figures output_min "$name $edge" $time }
  }
  return $figures
}

proc write_result {name figures} {
  set file [open [file join $::results $name.result] w]
  puts $file $figures
  close $file
}

# the routed block with its parasitics, in the context the view was written from
proc measure_block {corner session parasitics} {
  global clocks tech_lef cell_lefs macro_masters platform corner_tags second_load
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
  foreach lib [corner_libraries [dict get $corner_tags $corner]] { read_liberty $lib }
  read_def $::env(VIEWS_LAYOUT)

  # constraints before the parasitics, as the view's session read them
  set ::clock_tree_built 1
  read_sdc [session_sdc $session]
  source $platform/setRC.tcl
  read_spef $parasitics
  sta::find_timing_cmd 1
  sta::find_requireds
  set results {}
  dict set results $session [port_figures]

  if {$session eq "locked"} {
    # a load set after the parasitics is timed wrongly until they are read again
    set_load $second_load [all_outputs]
    read_spef $parasitics
    sta::find_timing_cmd 1
    sta::find_requireds
    dict set results load [port_figures]
    write_result [session_name block $corner $session] $results
    return
  }

  # The views state the nominal insertion at their clock ports, so the derates for on-chip
  # variation come off for the registers' latency.
  set figures [dict get $results plain]
  unset_timing_derate
  sta::find_timing_cmd 1
  foreach clock $clocks {
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set times [pin_times $pin max arrival]
      if {[dict exists $times rise]} {
        set latest [expr {$latest eq "" ? [dict get $times rise] : max($latest, [dict get $times rise])}]
      }
      set times [pin_times $pin min arrival]
      if {[dict exists $times rise]} {
        set earliest [expr {$earliest eq "" ? [dict get $times rise] : min($earliest, [dict get $times rise])}]
      }
    }
    if {$latest eq ""} { error "no register clocked by $clock" }
    dict set figures latency_max "$clock rise" $latest
    dict set figures latency_min "$clock rise" $earliest
  }
  dict set results plain $figures
  write_result [session_name block $corner $session] $results
}

# the view as one cell of a wrapper with ideal wires, in the same constraints and derates
proc measure_view {corner session wrapper} {
  global clocks top tech_lef macro_masters lib_dir corner_tags second_load
  set library [view_library $corner]
  if {![file exists $library]} { error "no view $library" }
  read_lef $tech_lef
  read_lef [file join $::views $top.lef]
  read_liberty $library
  # the constraints derate the macros by name, and the locked drivers are library cells
  foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
  if {$session eq "locked"} {
    foreach lib [corner_libraries [dict get $corner_tags $corner]] { read_liberty $lib }
  }
  read_verilog $wrapper
  link_design ${top}_view

  set ::clock_tree_built 1
  read_sdc [session_sdc $session]
  sta::find_timing_cmd 1
  sta::find_requireds
  set results {}
  dict set results $session [port_figures]

  if {$session eq "locked"} {
    set_load $second_load [all_outputs]
    sta::find_timing_cmd 1
    sta::find_requireds
    dict set results load [port_figures]
    write_result [session_name view $corner $session] $results
    return
  }

  # the insertion that the view states at its clock ports, for a clock without slew
  set figures [dict get $results plain]
  set file [open $library]
  set text [read $file]
  close $file
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} { error "no clock port $clock in $library" }
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach {kind type} {latency_max max_clock_tree_path latency_min min_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.eE+]+)}]
      if {![regexp $pattern $group -> value]} {
        error "no $type at $clock in $library"
      }
      dict set figures $kind "$clock rise" $value
    }
  }
  dict set results plain $figures
  write_result [session_name view $corner $session] $results
}

if {[info exists ::env(VIEWS_SESSION)]} {
  lassign $::env(VIEWS_SESSION) side corner session
  source flow/corners.tcl
  set_thread_count 1
  if {$side eq "block"} {
    set status [catch {measure_block $corner $session $::env(VIEWS_PARASITICS)} message]
  } else {
    set status [catch {measure_view $corner $session $::env(VIEWS_WRAPPER)} message]
  }
  if {$status} {
    puts "views match: $::env(VIEWS_SESSION): $message"
    exit 1
  }
  exit 0
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "views match: FAIL $text"
}

set layout $::env(VIEWS_LAYOUT)
set netlist [file join $views $top.v]
foreach file [list $layout $netlist $::env(VIEWS_SDC) $::env(VIEWS_LOCKED_SDC) [file join $views $top.lef]] {
  if {![file exists $file]} {
    puts "views match: FAIL no $file"
    exit 1
  }
}

# results of an earlier run go first
file delete {*}[glob -nocomplain -directory $results *.result]

# every session reads one copy, so that a layout written meanwhile cannot mix in
set def [file join $results layout.def]
file copy -force $layout $def
foreach corner $corners {
  if {![file exists [view_library $corner]]} { fail "no view [view_library $corner]" }
}

# wrapper ports from the view's netlist
set file [open $netlist]
set header ""
while {[gets $file line] >= 0 && ![regexp {^\s*(wire|endmodule)\y} $line]} { append header $line \n }
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
set ports {}
set lines {}
foreach {all direction range name} $declarations {
  lappend ports $name
  lappend lines "  $direction $range $name;"
}
if {![llength $ports]} {
  puts "views match: FAIL no ports in $netlist"
  exit 1
}
set wrapper [file join $results ${top}_view.v]
set file [open $wrapper w]
puts $file "module ${top}_view ([join $ports {, }]);"
puts $file [join $lines \n]
puts $file "  $top block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
puts $file endmodule
close $file

# the sign-off run's parasitics of the final layout where they are newer than it, else the
# extraction that the views were written from
set signoff_dir $::env(SIGNOFF_PARASITICS)
set parasitics {}
foreach corner $corners {
  set spef [file join $signoff_dir [string toupper $corner].spef]
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $layout]} {
    dict set parasitics $corner $spef
  }
}
if {[dict size $parasitics] == [llength $corners]} {
  set source "the sign-off run's extraction of each corner in $signoff_dir"
  dict for {corner spef} $parasitics {
    dict set parasitics $corner [file join $results $corner.spef]
    file copy -force $spef [dict get $parasitics $corner]
  }
} else {
  set spef $::env(VIEWS_SPEF)
  if {![file exists $spef]} {
    puts "views match: FAIL no parasitics, neither in $signoff_dir nor $spef"
    exit 1
  }
  foreach corner $corners { dict set parasitics $corner $spef }
  set source "the extraction $spef that the views were written from"
}

set executable $::env(TIMER)
set script [info script]
# a session runs in the background, its output into its log
proc session {name log} {
  set channel [open "|[list $::executable -no_splash -exit $::script] 2>@1" r]
  fconfigure $channel -blocking 0
  dict set ::logs $name [open $log w]
  fileevent $channel readable [list finish $channel $name]
}
proc finish {channel name} {
  puts -nonewline [dict get $::logs $name] [read $channel]
  if {![eof $channel]} return
  close [dict get $::logs $name]
  fconfigure $channel -blocking 1
  dict set ::status $name [expr {[catch {close $channel}] ? "failed" : "done"}]
  incr ::running -1
}

# sessions, a few at a time, the long ones of the block first
set queue {}
foreach side {block view} {
  foreach corner $corners {
    foreach session $sessions { lappend queue [list $side $corner $session] }
  }
}
set status {}
set running 0
while {[llength $queue] || $running} {
  while {[llength $queue] && $running < $sessions_at_once} {
    set queue [lassign $queue next]
    set name [session_name {*}$next]
    file delete [file join $results $name.result]
    set ::env(VIEWS_SESSION) $next
    set ::env(VIEWS_PARASITICS) [dict get $parasitics $corner]
    set ::env(VIEWS_WRAPPER) $wrapper
    set ::env(VIEWS_LAYOUT) $def
    session $name [file join $results $name.log]
    incr running
  }
  vwait running
}

proc read_result {name} {
  set file [file join $::results $name.result]
  if {[dict get $::status $name] ne "done" || ![file exists $file]} {
    fail "$name did not finish, see [file join $::results $name.log]"
    return ""
  }
  set handle [open $file]
  set result [read $handle]
  close $handle
  return $result
}

# the table
puts "views match: layout $layout, parasitics from $source, views in $views"
puts [format "views match: largest difference of the view from the block by arc kind, limit %.0f ps" $tolerance]
puts "views match: setup and hold are required times at the inputs, outputs are arrivals from the clock edge, latency is nominal at the registers"
puts [format "views match: contexts plain (no drivers, the locked loads), locked (the locked drivers and loads), load (the locked drivers, %.0f fF on every output)" $second_load]
puts [format "%-6s %-7s %-11s %6s %8s %10s %10s %10s  %s" corner context kind arcs missing block_ps view_ps diff_ps port]
foreach corner $corners {
  set block {}
  set view {}
  foreach session $sessions {
    set block [dict merge $block [read_result [session_name block $corner $session]]]
    set view [dict merge $view [read_result [session_name view $corner $session]]]
  }
  foreach {context kinds} $context_kinds {
    foreach kind $kinds {
      if {![dict exists $block $context] || ![dict exists $view $context]} {
        fail "$corner $context $kind: no figures"
        continue
      }
      set block_arcs [expr {[dict exists $block $context $kind] ? [dict get $block $context $kind] : {}}]
      set view_arcs [expr {[dict exists $view $context $kind] ? [dict get $view $context $kind] : {}}]
      if {![dict size $block_arcs]} {
        fail "$corner $context $kind: no figures from the block"
        continue
      }
      set missing {}
      set worst ""
      set arcs 0
      dict for {key time} $block_arcs {
        if {![dict exists $view_arcs $key]} {
          lappend missing $key
          continue
        }
        set other [dict get $view_arcs $key]
        if {![string is double -strict $time] || ![string is double -strict $other]} {
          fail "$corner $context $kind $key: unparsed figure '$time' or '$other'"
          continue
        }
        incr arcs
        set difference [expr {$other - $time}]
        if {$worst eq "" || abs($difference) > abs([lindex $worst 3])} { set worst [list $key $time $other $difference] }
      }
      dict for {key time} $view_arcs {
        if {![dict exists $block_arcs $key]} { lappend missing "$key (view only)" }
      }

      if {$worst eq ""} {
        fail "$corner $context $kind: no arc in both"
        continue
      }
      lassign $worst key time other difference
      set result [expr {abs($difference) > $tolerance || [llength $missing] ? "FAIL" : "pass"}]
      puts [format "%-6s %-7s %-11s %6d %8d %10.1f %10.1f %+10.1f  %s  %s" $corner $context $kind $arcs \
        [llength $missing] $time $other $difference $key $result]
      if {abs($difference) > $tolerance} { incr failures }
      if {[llength $missing]} {
        fail "$corner $context $kind: arcs missing: [join [lrange $missing 0 9] {, }][expr {[llength $missing] > 10 ? " ..." : ""}]"
      }
    }
  }
}

puts "views match: $failures failed"
if {$failures} { exit 1 }
