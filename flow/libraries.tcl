set design $::env(TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner, the three threshold flavours that synthesis maps to
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {L SL R} { string cat $platform/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef }]
set macro_masters {fakeregfile_128x64 fakeram7_64x256}
set slow_libs {}
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
  }
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high_pin TIEHIx1_ASAP7_75t_L/H
set tie_low_pin TIELOx1_ASAP7_75t_L/L
set port_buffer_master BUFx2_ASAP7_75t_L
# RVT is read only for the port drivers that the constraints name; repair that swapped cells to it
# left half the placed cells slow and the placed slack unsteady
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* ICG* SDFL* *_ASAP7_75t_R}

# one figure for every stage, so that runs repeat exactly
set_thread_count 6

proc read_libraries {} {
  global tech_lef cell_lefs macro_masters slow_libs platform lib_dir
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
  foreach lib $slow_libs { read_liberty $lib }
  foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
}

proc read_stage {odb} {
  global slow_libs macro_masters lib_dir platform dont_use_cells
  foreach lib $slow_libs { read_liberty $lib }
  foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
  read_db $odb
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# DFFHQNx<n> of any flavour has the scan twin SDFHx<n> with the same QN output
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc write_stage {name} {
  set results $::env(RESULTS_DIR)
  write_db $results/$name.odb
  write_def $results/$name.def
}
