source flow/libraries.tcl

# corners of the clock tree and routing stages; the macros have a typical view only, so every
# corner reads that one
set corner_names {ss tt ff}
set corner_tags {ss SS tt TT ff FF}
set slow_corner ss
set fast_corner ff
set typical_corner tt

proc corner_libraries {tag} {
  global lib_dir macro_masters
  set libs {}
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the kit carries a later issue of one fast library; the first issue matches the others
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $macro_masters { lappend libs $lib_dir/$macro.lib }
  return $libs
}

# each stage calls its hook, if one is named, at fixed points
proc stage_hook {point} {
  if {![info exists ::env(STAGE_HOOK)] || $::env(STAGE_HOOK) eq ""} return
  set ::hook_point $point
  uplevel #0 [list source $::env(STAGE_HOOK)]
}

# a saved stage with the chosen corners, timed behind its clock tree unless told otherwise
proc read_corner_stage {odb corners {tree_built 1}} {
  global corner_tags platform dont_use_cells
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries [dict get $corner_tags $corner]] { read_liberty -corner $corner $lib }
  }
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# register clock latency by corner: insertion, skew and the spread of the port registers
proc clock_figures {clock port_registers} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_full_name [sta::db_to_sta_inst $inst]] }
  }
  set figures {}
  dict for {corner all} [::clock_arrival::sinks $clock] {
    set pins {}
    dict for {pin time} $all {
      if {[get_full_name [$pin instance]] ni $macros} { dict set pins $pin $time }
    }
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set spread 0.0
    dict for {pin time} $pins {
      if {[get_full_name [$pin instance]] in $port_registers} {
        set spread [expr {max($spread, abs($time - $mean))}]
      }
    }
    dict set figures $corner [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] $mean $spread]
  }
  return $figures
}

# registers with a functional path to or from a port; the scan ports reach every flop
proc port_registers {} {
  set names {}
  set inputs [get_ports -filter "direction == input" {fab_* mc_* apb_* rst_n}]
  foreach pin [get_fanout -flat -endpoints_only -from $inputs] {
    lappend names [get_full_name [$pin instance]]
  }
  foreach pin [get_fanin -flat -startpoints_only -to [get_ports -filter "direction == output" {fab_* mc_* apb_*}]] {
    lappend names [get_full_name [$pin instance]]
  }
  lsort -unique $names
}

# share of instances on the fastest threshold flavour
proc slvt_share {} {
  set total 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match {FILLER*} $master] || [string match {DECAP*} $master]
        || [string match {TAPCELL*} $master]} continue
    incr total
    if {[string match {*_ASAP7_75t_SL} $master]} { incr fast }
  }
  expr {100.0 * $fast / $total}
}

# rising-edge slew at a pin at one corner, in ps
proc rise_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
  expr {[regexp {[-0-9.]+} $text value] ? $value : 0.0}
}

# the stage's figures, one per line, with the clock at every corner
proc report_stage {stage reports {extra {}}} {
  global corner_names slow_corner fast_corner typical_corner
  set ::reported_stage $stage
  set lines {}
  set ps 1e12
  foreach {label corner side} [list setup $slow_corner max hold $fast_corner min setup_fast $fast_corner max hold_slow $slow_corner min] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s_wns_ps %.1f" $label [expr {$ps * min(0.0, [sta::worst_slack_scene $scene $side])}]]
    lappend lines [format "%s_worst_slack_ps %.1f" $label [expr {$ps * [sta::worst_slack_scene $scene $side]}]]
    lappend lines [format "%s_tns_ps %.1f" $label [expr {$ps * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
  set block [ord::get_db_block]
  set cells 0
  set physical 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { incr physical; continue }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines "cells $cells" "physical_cells $physical" [format "cell_area_um2 %.1f" $area]
  with_output_to_variable text { report_design_area }
  if {[regexp {([0-9.]+)% utilization} $text -> utilization]} { lappend lines "utilization_pct $utilization" }
  lappend lines [format "slvt_pct %.2f" [slvt_share]]
  dict for {name value} $extra { lappend lines "$name $value" }

  # clock latency of the registers, and the slew at their clock pins
  set port_regs [port_registers]
  dict for {corner figures} [clock_figures clk $port_regs] {
    lassign $figures latest earliest mean spread
    lappend lines [format "clk_insertion_%s_ps %.1f" $corner $latest] [format "clk_skew_%s_ps %.1f" $corner [expr {$latest - $earliest}]] \
      [format "clk_mean_%s_ps %.1f" $corner $mean] [format "clk_port_spread_%s_ps %.1f" $corner $spread]
  }
  set slew 0.0
  set worst ""
  foreach pin [all_registers -clock_pins] {
    set value [rise_slew $pin $typical_corner]
    if {$value > $slew} {
      set slew $value
      set worst [get_full_name $pin]
    }
  }
  lappend lines [format "clk_pin_slew_%s_ps %.1f %s" $typical_corner $slew $worst]

  set out [open $reports/${stage}_figures.rpt w]
  puts $out [join $lines \n]
  close $out
  puts "$stage: [join $lines {, }]"

  foreach {corner side name} [list $slow_corner max setup $fast_corner min hold] {
    report_checks -path_delay $side -scenes $corner -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_${name}.rpt
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $reports/${stage}_${name}.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# The macros' pins stand at the least pitch along one edge, and every pin needs its via there:
# the global route leaves room on the pin layers beside that edge.
proc reserve_macro_pin_edges {strip layers adjustment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs [expr {double($x) / $dbu}]
      lappend ys [expr {double($y) / $dbu}]
    }
    set region [list [expr {[tcl::mathfunc::min {*}$xs] - $strip}] [tcl::mathfunc::min {*}$ys] \
      [expr {[tcl::mathfunc::max {*}$xs] + $strip}] [tcl::mathfunc::max {*}$ys]]
    foreach layer $layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
  }
}

# extracted wires for the reports and later steps, written and read back
proc extract_and_read {spef options} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$options
  write_spef $spef
  read_spef $spef
}
