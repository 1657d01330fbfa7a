source flow/libraries.tcl
read_stage $::env(RESULTS_DIR)/4_scan_stitch.odb
source $::env(PLACE_SETTINGS)

# the chains moved every flop's SI net, so let the placer follow them
global_placement -incremental -timing_driven -density $place_density

# one buffer at the port roots the scan enable tree that repair_design builds
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell $scan_enable_buffer \
  -buffer_name scan_enable_root -net_name scan_enable_tree

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# a part whose settings give a placed setup margin repairs timing on the placed wires
if {[info exists place_setup_margin]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
}
check_placement

# the layout stops here on an unconnected supply, a misplaced macro or an unconstrained end
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: [$macro getName] lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "place: [$macro getName] overlaps [$other getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} { error "place: $net has shapes apart from its grid" }
}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock }
if {[string trim $unconstrained] ne ""} { error "place: $unconstrained" }

# timing at the slow corner, ideal clocks
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > $reports/place_worst.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -digits 1 > $reports/place_hold.rpt
report_tns -digits 1 > $reports/place_slack.rpt
report_wns -digits 1 >> $reports/place_slack.rpt
report_worst_slack -max -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_design_area >> $reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} { source $::env(PLACE_HOOK) }

write_stage 5_place
write_verilog $::env(RESULTS_DIR)/$design.v
