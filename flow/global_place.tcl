source flow/libraries.tcl
read_stage $::env(RESULTS_DIR)/2_scan_swap.odb
source flow/place_settings.tcl

# a tie cell beside each pin that it holds, where one tie would need a tree of buffers
repair_tie_fanout -separation $tie_separation $tie_high_pin
repair_tie_fanout -separation $tie_separation $tie_low_pin

global_placement -timing_driven -density $place_density

write_stage 3_global_place
