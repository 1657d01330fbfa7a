source flow/corners.tcl
read_corner_stage $::env(RESULTS_DIR)/6_2_route.odb $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)

# the routed design's extracted wires at every corner
foreach corner $corner_names { read_spef -corner $corner $::env(RESULTS_DIR)/6_2_route.spef }

# last setup, hold and slew misses, placed and routed incrementally
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
stage_hook routed
set violations [drt::detailed_route_num_drvs]
write_stage 6_3_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options
write_spef $::env(RESULTS_DIR)/6_3_eco.spef
report_stage eco $reports [list router_violations $violations]
stage_hook reported
