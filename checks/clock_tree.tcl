# targets of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0

# The port registers keep the plan's 40 ps from the mean arrival, or 5% of the grade's clk
# period where that is less, since sign-off holds them to 5%.
if {![info exists ::env(CLK_PERIOD_NS)] || ![string is double -strict $::env(CLK_PERIOD_NS)]} {
  error "no clk period in CLK_PERIOD_NS"
}
set port_offset_limit [expr {min(40.0, 0.05 * 1000.0 * $::env(CLK_PERIOD_NS))}]
set modes {func shift}
set corners {SS TT FF}
set clocks {clk apb_clk}
set sessions_at_once 3

set top $::env(TOP)
set results $::env(CLOCK_RESULTS)
file mkdir $results

# ports whose registers are held to the mean arrival: the data ports, without clocks,
# asynchronous resets and scan
set unbudgeted_inputs {clk apb_clk rst_n apb_rst_n scan_en scan_in*}
set unbudgeted_outputs {scan_out*}

proc stage_def {} {
  if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} { return $::env(CLOCK_DEF) }
  set final [file join $::env(RESULTS_DIR) 6_final.def]
  if {[file exists $final]} { return $final }
  set stages [lsort -dictionary [glob -nocomplain -directory $::env(RESULTS_DIR) {[0-9]*.def}]]
  return [lindex $stages end]
}

proc session_name {mode corner} { return ${mode}_$corner }

proc arrival_ps {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { error "no clock arrival at [get_full_name $pin]" }
  expr {1e12 * [$path arrival]}
}

# the clock port behind the tree's buffers, inverters and gates
proc clock_port {pin} {
  while {[set net [$pin net]] ne "NULL"} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} { return [get_full_name [lindex $ports 0]] }
    set driver ""
    foreach other [get_pins -of_objects $net] { if {[$other is_driver]} { set driver [$other instance] } }
    if {$driver eq ""} { return "" }
    set next ""
    foreach other [get_pins -of_objects $driver -filter "direction == input"] {
      if {[sta::is_clock $other]} { set next $other }
    }
    if {$next eq ""} { return "" }
    set pin $next
  }
  return ""
}

# ports of one direction, less those that match a pattern
proc budgeted_ports {direction left_out} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    set name [get_full_name $port]
    set budgeted 1
    foreach pattern $left_out { if {[string match $pattern $name]} { set budgeted 0 } }
    if {$budgeted} { lappend ports $port }
  }
  return $ports
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# every driver of a loaded net carries parasitics; the report lists the others by pin
proc check_annotation {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report]} { error "no parasitic annotation report" }
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no parasitics on $name" }
    foreach other [get_pins -of_objects [$pin net]] {
      if {[$other is_load]} { error "no parasitics on the loaded net of $name" }
    }
  }
}

# one measuring session
proc measure {mode corner def parasitics} {
  global top results clocks unbudgeted_inputs unbudgeted_outputs
  source flow/libraries.tcl
  set_thread_count 1

  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
  foreach lib $slow_libs {
    set corner_lib [string map [list _SS_nldm_ _${corner}_nldm_] $lib]
    if {![file exists $corner_lib]} { error "no $corner view $corner_lib" }
    read_liberty $corner_lib
  }
  # the macros have a typical view only, which serves every corner
  foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
  read_def $def

  set ::clock_tree_built 1
  read_sdc constraints/${top}_$mode.sdc

  # Insertion delay and skew are the corner's nominal figures, so the derates for on-chip
  # variation come off.
  unset_timing_derate

  if {$parasitics eq "estimate"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $parasitics
    check_annotation
  }
  sta::find_timing_cmd 1

  set macros {}
  foreach master $macro_masters { lappend macros {*}[get_cells -quiet -filter "ref_name == $master" *] }
  set macro_cells [lmap cell $macros { get_full_name $cell }]

  # pins of the registers on port paths
  set port_pins {}
  foreach pin [get_fanout -from [budgeted_ports input $unbudgeted_inputs] -flat -endpoints_only] {
    set inst [$pin instance]
    if {$inst ne "NULL"} { lappend port_pins {*}[lmap other [get_pins -of_objects $inst] { get_full_name $other }] }
  }
  foreach pin [get_fanin -to [budgeted_ports output $unbudgeted_outputs] -flat -startpoints_only] {
    lappend port_pins [get_full_name $pin]
  }
  set port_pins [lsort -unique $port_pins]

  set result [dict create]
  set latency [dict create]
  set root [dict create]
  foreach clock $clocks {
    dict set root $clock [arrival_ps [sta::get_port_pin_error port $clock]]

    # register clock pins, macros apart
    set own {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[get_full_name [$pin instance]] in $macro_cells} continue
      dict set own [get_full_name $pin] [expr {[arrival_ps $pin] - [dict get $root $clock]}]
    }
    if {![dict size $own]} { error "no register clocked by $clock" }
    set latency [dict merge $latency $own]
    set values [dict values $own]
    set highest [tcl::mathfunc::max {*}$values]
    set lowest [tcl::mathfunc::min {*}$values]
    set mean [mean $values]
    set ranked [lsort -real -stride 2 -index 1 $own]

    # registers on port paths against the mean
    set port_registers 0
    set worst_offset 0.0
    set worst_register ""
    foreach name $port_pins {
      if {![dict exists $own $name]} continue
      incr port_registers
      set offset [expr {[dict get $own $name] - $mean}]
      if {$worst_register eq "" || abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
        set worst_register $name
      }
    }

    dict set result $clock [dict create registers [llength $values] insertion $highest lowest $lowest \
      skew [expr {$highest - $lowest}] mean $mean latest [lrange $ranked end-1 end] earliest [lrange $ranked 0 1] \
      port_registers $port_registers port_offset $worst_offset port_register $worst_register]
  }

  # each macro's latest clock pin against the mean of the registers that drive its inputs
  set macro_figures {}
  foreach cell $macros {
    set name [get_full_name $cell]
    set arrivals {}
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set clock [clock_port $pin]
        if {![dict exists $root $clock]} { error "[get_full_name $pin] is clocked from '$clock'" }
        lappend arrivals [expr {[arrival_ps $pin] - [dict get $root $clock]}]
      } else {
        lappend inputs $pin
      }
    }
    if {![llength $arrivals]} { error "no clock at the macro $name" }
    if {![llength $inputs]} { error "no inputs at the macro $name" }
    set drivers {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      if {[dict exists $latency [get_full_name $pin]]} { lappend drivers [dict get $latency [get_full_name $pin]] }
    }
    set driver_mean [expr {[llength $drivers] ? [mean $drivers] : ""}]
    dict set macro_figures $name [list [tcl::mathfunc::max {*}$arrivals] $driver_mean [llength $drivers]]
  }
  dict set result macros $macro_figures

  set file [open [file join $results [session_name $mode $corner].result] w]
  puts $file $result
  close $file
}

# parasitics of a routed layout, extracted once for every session
proc extract {def spef} {
  source flow/libraries.tcl
  set_thread_count 1
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
  read_def $def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

if {[info exists ::env(CLOCK_SESSION)]} {
  if {$::env(CLOCK_SESSION) eq "extract"} {
    set status [catch {extract $::env(CLOCK_LAYOUT) $::env(CLOCK_PARASITICS)} message]
  } else {
    set status [catch {measure {*}$::env(CLOCK_SESSION) $::env(CLOCK_LAYOUT) $::env(CLOCK_PARASITICS)} message]
  }
  if {$status} {
    puts "clock tree: $::env(CLOCK_SESSION): $message"
    exit 1
  }
  exit 0
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "clock tree: FAIL $text"
}

set layout [stage_def]
if {$layout eq "" || ![file exists $layout]} {
  puts "clock tree: FAIL no layout [expr {$layout eq "" ? "in $::env(RESULTS_DIR)" : $layout}]"
  exit 1
}

# every session reads one copy, so that a stage written meanwhile cannot mix in
set def [file join $results layout.def]
file copy -force $layout $def

# wiring in the NETS section tells a routed layout from a placed one
set file [open $def]
set text [read $file]
close $file
set nets [string first "\nNETS " $text]
set routed [expr {$nets >= 0 && [regexp -start $nets {\+ ROUTED } $text]}]
unset text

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

# the sign-off run's parasitics of the final layout where they are newer than it, else
# extracted here
set signoff_dir $::env(SIGNOFF_PARASITICS)
set parasitics {}
set source ""
foreach corner $corners {
  set spef [file join $signoff_dir $corner.spef]
  if {[file tail $layout] eq "6_final.def" && [file exists $spef] && [file mtime $spef] >= [file mtime $layout]} {
    dict set parasitics $corner $spef
  }
}
if {[dict size $parasitics] == [llength $corners]} {
  set source "the sign-off run's extraction in $signoff_dir"
} elseif {$routed} {
  set spef [file join $results parasitics.spef]
  set ::env(CLOCK_SESSION) extract
  set ::env(CLOCK_LAYOUT) $def
  set ::env(CLOCK_PARASITICS) $spef
  set log [file join $results extract.log]
  if {[catch {exec $executable -no_splash -exit $script >& $log}] || ![file exists $spef]} {
    puts "clock tree: FAIL extraction, see $log"
    exit 1
  }
  set parasitics [dict create]
  foreach corner $corners { dict set parasitics $corner $spef }
  set source "extracted with the platform's rules"
} else {
  foreach corner $corners { dict set parasitics $corner estimate }
  set source "estimated from placement"
  fail "the layout is not routed, so its parasitics are estimated, not extracted"
}

# sessions, a few at a time
set queue {}
foreach mode $modes {
  foreach corner $corners { lappend queue [list $mode $corner] }
}
set status {}
set running 0
while {[llength $queue] || $running} {
  while {[llength $queue] && $running < $sessions_at_once} {
    set queue [lassign $queue next]
    lassign $next mode corner
    set name [session_name $mode $corner]
    file delete [file join $results $name.result]
    set ::env(CLOCK_SESSION) $next
    set ::env(CLOCK_LAYOUT) $def
    set ::env(CLOCK_PARASITICS) [dict get $parasitics $corner]
    session $name [file join $results $name.log]
    incr running
  }
  vwait running
}

# the table
puts "clock tree: layout $layout ([expr {$routed ? "routed" : "placed, not routed"}]), parasitics $source"
puts [format "clock tree: limits insertion %.0f ps, skew %.0f ps, port registers within %.0f ps of the mean arrival" \
  $insertion_limit $skew_limit $port_offset_limit]
puts [format "%-6s %-6s %-8s %9s %12s %8s %8s %10s %15s  %s" mode corner clock registers insertion_ps skew_ps mean_ps port_regs port_offset_ps result]
set details {}
set macro_rows {}
foreach mode $modes {
  foreach corner $corners {
    set name [session_name $mode $corner]
    set file [file join $results $name.result]
    if {[dict get $status $name] ne "done" || ![file exists $file]} {
      fail "$mode $corner did not finish, see [file join $results $name.log]"
      continue
    }
    set handle [open $file]
    set result [read $handle]
    close $handle
    foreach clock $clocks {
      if {![dict exists $result $clock insertion] || ![string is double -strict [dict get $result $clock insertion]]} {
        fail "$mode $corner $clock: no figures in $file"
        continue
      }
      set figures [dict get $result $clock]
      set misses {}
      if {[dict get $figures insertion] > $insertion_limit} { lappend misses insertion }
      if {[dict get $figures skew] > $skew_limit} { lappend misses skew }
      if {[dict get $figures port_registers] == 0} { lappend misses "no port registers" }
      if {abs([dict get $figures port_offset]) > $port_offset_limit} { lappend misses "port registers" }
      puts [format "%-6s %-6s %-8s %9d %12.1f %8.1f %8.1f %10d %15.1f  %s" $mode $corner $clock \
        [dict get $figures registers] [dict get $figures insertion] [dict get $figures skew] [dict get $figures mean] \
        [dict get $figures port_registers] [dict get $figures port_offset] [expr {[llength $misses] ? "FAIL" : "pass"}]]
      if {[llength $misses]} {
        incr failures
        lappend details [format "clock tree: %s %s %s misses %s: latest %s (%.1f ps), earliest %s (%.1f ps), port register %s" \
          $mode $corner $clock [join $misses ", "] {*}[dict get $figures latest] {*}[dict get $figures earliest] \
          [dict get $figures port_register]]
      }
    }
    dict for {macro figures} [dict get $result macros] {
      lassign $figures arrival driver_mean drivers
      dict set macro_rows $macro $name [expr {$drivers ? [format %.1f [expr {$arrival - $driver_mean}]] : "none"}]
    }
  }
}
foreach line $details { puts $line }

# reported only: a macro's clock against the registers that drive its inputs (negative is earlier)
set sessions {}
foreach mode $modes { foreach corner $corners { lappend sessions [session_name $mode $corner] } }
puts "clock tree: macro clock pin minus the mean clock arrival of the registers that drive its inputs, in ps"
puts [format "%-40s %s" macro [join [lmap name $sessions { format %9s $name }]]]
dict for {macro row} $macro_rows {
  puts [format "%-40s %s" $macro [join [lmap name $sessions { format %9s [expr {[dict exists $row $name] ? [dict get $row $name] : "-"}] }]]]
}

puts "clock tree: $failures failed"
if {$failures} { exit 1 }
