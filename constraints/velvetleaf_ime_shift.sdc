source /opt/signoff/sdc.tcl

# clocks, both shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

source [file join [file dirname [info script]] velvetleaf_ime_common.sdc]

# scan_en is timed here as data, not held by case analysis: its edges into and out of capture
# must reach every scan flop's SE pin and every clock gate's test enable within one shift cycle,
# with setup at the slow corner and hold at the fast one

# ports by clock domain, one tester budget for all
set core_chains {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_inputs [get_ports -filter "direction == input" {fab_* mc_* rst_n scan_en}]
set core_inputs [concat $core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports -filter "direction == output" {fab_* mc_*}]
set core_outputs [concat $core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[0]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[0]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_load 5 $core_outputs
set_load 5 $apb_outputs

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan_en also reaches the APB chain, so it is launched by the APB clock as well, with the same
# tester budget; each clock's flops then have a same-clock setup and hold check from scan_en
set_input_delay {*}$apb_clock -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# The chains never cross between the clocks, and the functional crossings are qualified
# handshakes or two-flop synchronizers, so one shift period of 10 ns bounds them and hold does
# not apply.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
