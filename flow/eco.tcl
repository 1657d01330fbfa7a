source flow/corners.tcl
read_corner_stage $::env(RESULTS_DIR)/6_2_route.odb $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)

# the routed design's extracted wires at every corner
foreach corner $corner_names { read_spef -corner $corner $::env(RESULTS_DIR)/6_2_route.spef }

# last setup, hold and slew misses, placed and routed incrementally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
reserve_macro_pin_edges $pin_strip $pin_strip_layers $pin_strip_adjustment
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
stage_hook eco_routed
set violations [drt::detailed_route_num_drvs]
write_stage 6_3_eco

extract_and_read $::env(RESULTS_DIR)/6_3_eco.spef $extract_options
report_stage eco $reports [list router_violations $violations]
stage_hook reported
