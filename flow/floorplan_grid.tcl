# taps, also at both ends of the short rows in the channels
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer $top_supply_layer -width 0.544 -spacing [expr {$top_strap_pitch / 2 - 0.544}] \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers [list M6 $top_supply_layer] -cut_pitch $via67_cut_pitch

# the core's M5 straps cross every macro, where they pick up its M4 supply pins
define_pdn_grid -name macros -macro -cells [list $tag_master $key_master] \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
