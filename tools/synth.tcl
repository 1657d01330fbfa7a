lassign $argv top out_dir threads sdc
set sources [lrange $argv 4 end]

set kit /opt/orfs/flow/platforms/asap7
set lib_dir $kit/lib/NLDM
set lef_dir $kit/lef

set_thread_count $threads

# slow corner, LVT first for flops, gates and buffers, then SLVT
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# RVT buffers only drive the ports in the constraints
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_64x256.lib]

read_lef [list $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeregfile_128x64.lef \
  $lef_dir/fakeram7_64x256.lef]
flow_source $kit/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, no scan flop has an asynchronous reset, the layout flow
# swaps in the scan flops itself, and the platform bars the fractional-drive cells to ease routing
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# registers pair by name with the RTL, never inverted, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
set_reset_inputs {rst_n apb_rst_n}

# units keep their borders so that every cell carries its unit in its name
set_keep_hierarchy {ime_lane ime_mask_pipe ime_key_pipe ime_tag_state ime_key_table ime_req_path ime_apb ime_cfg}
link_design

read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc

# clock gates are instantiated for every stage group and must stay as written
set_dont_touch [get_cells -hierarchical *u_icg]

# 10% more late derate than layout, for what placement, the clock tree and routing take; at 5%
# the three-round lane stages were built with no slack to spare and placement ate their margin
set_layout_estimate -figures {derate 0.10}

synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage > $out_dir/usage.rpt
report_checks -path_count 20 -digits 1 > $out_dir/paths.rpt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt

# cells by unit, kind and threshold voltage
set kinds {logic buffer inverter flop clock_gate tie macro}
set units {}
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set unit top
  regexp {^([^./]+)[./]} $name -> unit
  if {[get_property $cell is_macro]} {
    set kind macro
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } elseif {[string match DFF* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[string match TIE* $master]} {
    set kind tie
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  if {$unit ni $units} {
    lappend units $unit
    set area($unit) 0.0
    foreach other [concat cells $kinds] {
      set count($unit,$other) 0
    }
  }
  incr count($unit,$kind)
  incr count($unit,cells)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
  incr masters($master)
}

set row_format "%-24s %8s %8s %8s %8s %8s %6s %5s %5s %10s"
set report [open $out_dir/cells.rpt w]
puts $report [format $row_format unit cells logic buffer inverter flop gate tie macro area_um2]
set area(total) 0.0
foreach other [concat cells $kinds] {
  set count(total,$other) 0
}
foreach unit [concat [lsort $units] total] {
  set row [list $unit]
  foreach other [concat cells $kinds] {
    lappend row $count($unit,$other)
    if {$unit ne "total"} {
      incr count(total,$other) $count($unit,$other)
    }
  }
  if {$unit ne "total"} {
    set area(total) [expr {$area(total) + $area($unit)}]
  }
  lappend row [format %.1f $area($unit)]
  puts $report [format $row_format {*}$row]
}

set standard [expr {$count(total,cells) - $count(total,macro)}]
puts $report ""
puts $report "standard cells $standard, buffers and inverters [expr {$count(total,buffer) + $count(total,inverter)}], flops $count(total,flop)"
puts $report [format "standard cell area %.1f um2, macro area %.1f um2" [expr {$area(total) - $macro_area}] $macro_area]
foreach vt {L SL R} {
  set share 0
  foreach master [array names masters *_ASAP7_75t_$vt] {
    incr share $masters($master)
  }
  puts $report [format "threshold %-2s %8d cells, %5.1f%% of standard cells" $vt $share [expr {100.0 * $share / max(1, $standard)}]]
}

puts $report ""
foreach master [lsort [array names masters]] {
  puts $report [format "%-32s %8d" $master $masters($master)]
}
close $report
