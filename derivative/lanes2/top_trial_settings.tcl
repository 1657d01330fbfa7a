source checks/top_trial_settings.tcl

# The derivative is 173.340 um wide, so the released gap gives a pitch off the M5 track grid; the
# gap grows by 0.036 um to the next pitch on it. The chip's straps cover its 86.670 um height.
set instance_gap 7.716
set vdd_strap_y {5 15 25 35 45 55 65 75 85}
set vss_strap_y {10 20 30 40 50 60 70 80}
