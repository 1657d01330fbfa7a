source flow/corners.tcl
read_corner_stage $::env(RESULTS_DIR)/6_3_eco.odb $corner_names
source flow/route_settings.tcl
stage_hook read
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# every row filled, decap where the gaps allow
filler_placement $filler_masters
global_connect
check_placement

# decap beside wires may break spacing, so the filled layout is checked again
drt::check_drc -output_file $reports/final_drc.rpt
set markers 0
set report [open $reports/final_drc.rpt]
foreach line [split [read $report] \n] { if {[string match "violation type:*" $line]} { incr markers } }
close $report

# final layout, netlist without physical cells, and extracted wires
write_stage 6_final
write_verilog -remove_cells $physical_masters $results/6_final.v
extract_and_read $results/6_final.spef $extract_options
report_stage finish $reports [list drc_markers $markers]
stage_hook reported
