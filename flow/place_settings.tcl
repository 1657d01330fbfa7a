# global placement
set place_density 0.60
set tie_separation 0.5

# scan enable tree
set scan_enable_buffer BUFx4_ASAP7_75t_L

# reports
set report_path_count 20
