# ports
set port_buffer_pattern {^(BUF|INV)}

# clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_wire_layer M5
set clock_sink_cluster_size 24
set clock_sink_cluster_diameter 40
set clock_skew_limit 30
set clock_slew_aim 45
set clock_gate_pattern ICG*
set clock_gate_output GCLK
set clock_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_gate_slew 50.0

# macro clock pins, each with the inputs that it samples
set macro_clock_inputs {
  rclk {raddr_in* ren_in}
  wclk {waddr_in* wdata_in* wen_in wmask_in*}
  clk {addr_in* ce_in we_in wd_in*}
}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_pin_via_layer M5
set macro_pin_track_inset 0.006
set macro_pin_strap_clearance 0.5
set macro_pin_track_steps 12
set macro_pin_end_layer M4
set macro_pin_rail_clearance 0.012
set macro_clock_buffer_delay 20.0
set macro_clock_lead 45.0
set macro_clock_reach 40.0

# repair after the tree
set setup_margin 5.0
set hold_margin 5.0
set hold_buffer_percent 40
set slvt_limit 28.0
set_thread_count 8

# reports
set report_path_count 20
