source flow/libraries.tcl
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, and the router's extraction of the final
# layout came out 5 to 14 ps faster at SS than sign-off's, which counts the platform's figure
# for each cut. This extraction takes those figures (kilohms in the platform's script) as well.
set file [open $platform/setRC.tcl]
set text [read $file]
close $file
set cuts 0
foreach {all layer kilohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} $text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
  incr cuts
}
if {!$cuts} { error "no cut resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: $::env(SPEF), $cuts cut layers with resistance"
