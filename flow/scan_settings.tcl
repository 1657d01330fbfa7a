# swap
set flop_pattern DFFHQNx*
set scan_pattern SDFHx*
set clock_gate_pattern ICG*
set unswappable_patterns {DFFHQx* DFFL* DFFASRHQN* DHL* DLL* SDFL*}
set scan_enable_port scan_en

# stitch
set scan_in_port scan_in
set scan_out_port scan_out
set chain_clock_core clk
set chain_clock_apb apb_clk
set apb_chain 0
set first_core_chain 1
set max_chain_length 400
set synchronizer_modules {ime_sync ime_reset_sync}
