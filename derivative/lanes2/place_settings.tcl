source flow/place_settings.tcl

# One band column drives the keys, tweak and half flag of both lanes, so its E9 registers fan out
# across 46 um of lane columns through inverters that synthesis sized for short wires. Timing is
# repaired once on the placed wires, ahead of the clock tree.
set place_setup_margin 0.0
