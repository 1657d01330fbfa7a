source flow/corners.tcl
read_corner_stage $::env(RESULTS_DIR)/6_1_cts.odb $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)

# global route, then timing on its wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The macros' pins stand at the least pitch along one edge, and every pin needs its via
# there: the global route leaves room on the pin layers beside that edge.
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
  set region [list [expr {[tcl::mathfunc::min {*}$xs] - $pin_strip}] [tcl::mathfunc::min {*}$ys] \
    [expr {[tcl::mathfunc::max {*}$xs] + $pin_strip}] [tcl::mathfunc::max {*}$ys]]
  foreach layer $pin_strip_layers {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $pin_strip_adjustment
  }
}
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route $reports
write_stage 6_2_global_route

# repair on the global routes, rerouting only the nets that it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_hook repaired

# the kit's LEF may carry antenna rules; diodes go in before the detailed route
set antenna_count [check_antennas -report_file $reports/route_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin $antenna_margin
  detailed_placement
}

detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
stage_hook routed
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $reports/route_antennas.rpt

write_stage 6_2_route

# timing on extracted wires of the routed design, written after the database because
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $::env(RESULTS_DIR)/6_2_route.spef
report_stage route $reports [list router_violations $violations]
stage_hook reported
