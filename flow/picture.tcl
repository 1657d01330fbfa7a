source flow/libraries.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

proc draw {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/names" visible false
  save_image -width 1600 $::env(IMAGE)
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width 1600 $::env(CONGESTION_IMAGE)
}

# the picture needs the viewer running, which this starts, draws and closes
gui::show draw false
