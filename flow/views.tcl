source $::env(SCRIPTS_DIR)/load.tcl

# final SDC without the input drivers
# write_timing_model counts a port's driving cell into every arc from it, the clock port's too, so the
# models would carry the drivers that the top level adds again.
set final_sdc [lindex [find_sdc_file 6_final.odb] 1]
set source [open $final_sdc]
set target [open $::env(RESULTS_DIR)/views.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped == 0} {
  utl::error FLW 60 "no set_driving_cell in $final_sdc"
}

load_design 6_final.odb views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# one corner a session, since with both loaded the fast model takes the slow clock-to-output
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 61 "views are written one corner at a time, not for $::env(CORNERS)"
}
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
