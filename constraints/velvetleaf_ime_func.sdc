source /opt/signoff/sdc.tcl

# The core period is the speed grade's, from the clk entry of its design description, which
# DESIGN_FILE names (design.json when it is unset).
set design_file [expr {[info exists ::env(DESIGN_FILE)] ? $::env(DESIGN_FILE) : "design.json"}]
set design_channel [open $design_file]
set design_text [read $design_channel]
close $design_channel
if {![regexp {"port": "clk",\s*"period_ns": ([0-9.]+)} $design_text -> core_period_ns]} {
  error "no period of clk in $design_file"
}
set core_period [expr {round($core_period_ns * 1000.0)}]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source [file join [file dirname [info script]] velvetleaf_ime_common.sdc]

# scan shift is off in functional mode, so clock gates follow their enables and flops load data
if {![info exists scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# north, fabric across a channel
set north_inputs [get_ports {fab_req_valid fab_req_addr[*] fab_req_tag[*] fab_req_kid[*]}]
set north_outputs [get_ports {fab_req_ready fab_rsp_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_load 10 $north_outputs

# south, memory controller
set south_inputs [get_ports {mc_req_ready mc_rsp_valid mc_rsp_data[*] mc_rsp_tag[*] mc_rsp_last mc_rsp_err}]
set south_outputs [get_ports {mc_req_valid mc_req_addr[*] mc_req_tag[*] mc_req_kid[*] mc_rsp_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $south_inputs
set_load 4 $south_outputs

# west, APB and its scan chain
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports apb_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 5 $apb_outputs

set apb_scan_input [get_ports {scan_in[0]}]
set apb_scan_output [get_ports {scan_out[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $apb_scan_input
set_load 10 $apb_scan_output

# core clock, core reset and the core scan chains
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_inputs [get_ports [concat rst_n scan_en [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_load 10 $core_outputs

# port budgets from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

set_input_delay {*}$core_clock -max 425 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 425 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

set_input_delay {*}$core_clock -max 330 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 330 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

set_input_delay {*}$apb_clock -max 425 $apb_scan_input
set_input_delay {*}$apb_clock -min 0 $apb_scan_input
set_output_delay {*}$apb_clock -max 425 $apb_scan_output
set_output_delay {*}$apb_clock -min 0 $apb_scan_output

set_input_delay {*}$core_clock -max 425 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 425 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Each crossing between clk and apb_clk is a qualified four-phase handshake or a two-flop
# synchronizer, so one core period bounds the skew of the qualified bits and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
