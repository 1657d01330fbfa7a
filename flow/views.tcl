source flow/corners.tcl
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)

# one corner in the session, so each view carries its own corner's delays alone
read_corner_stage $::env(RESULTS_DIR)/6_final.odb [list $corner]
stage_hook read
read_spef $views/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract and constraints once, with the typical corner; the abstract's pins are opened afterwards
if {$corner eq $typical_corner} {
  write_abstract_lef $views/${design}_raw.lef
  write_sdc $views/$design.sdc
}
