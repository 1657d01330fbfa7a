# global route
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set pin_strip 3.0
set pin_strip_layers {M3 M4 M5}
set pin_strip_adjustment 0.7
set_thread_count 8

# repair on global routes
set setup_margin 5.0
set hold_margin 5.0
set hold_buffer_percent 40

# antennas and detailed route
set antenna_margin 10
set route_iterations 64

# extraction
set extract_options {}

# ECO round on the extracted route
set eco_setup_margin 0.0
set eco_hold_margin 0.0

# fill, decap first where it fits; each threshold flavour fills beside its own cells
set filler_masters {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_masters ${cell}_ASAP7_75t_$flavour }
}
set physical_masters {FILLER* DECAP* TAPCELL*}
