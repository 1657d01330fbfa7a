source flow/corners.tcl
read_corner_stage $::env(RESULTS_DIR)/6_1_cts.odb $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)

# global route, then timing on its wires
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
reserve_macro_pin_edges $pin_strip $pin_strip_layers $pin_strip_adjustment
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
extract_and_read $::env(RESULTS_DIR)/6_2_route.spef $extract_options
report_stage route $reports [list router_violations $violations]
stage_hook reported
