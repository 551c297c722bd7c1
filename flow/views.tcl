source $::env(SCRIPTS_DIR)/load.tcl

# one corner a session, since with both loaded the fast model takes the slow clock-to-output
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 61 "views are written one corner at a time, not for $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# resolved mode constraints without the input drivers
set mode $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_WORK)/${mode}_model.sdc

# Nothing is timed before the model: its clock-to-output arcs take the arrivals found last, so a
# report before it put the derates back into them (27 ps on apb_pready at SS, run F5 revision A).
set scene $::env(CORNERS)
set name $::env(DESIGN_NAME)_${mode}_[dict get {slow ss fast ff} $scene]
# raw model; scripts/model_views.sh moves its arcs to the block's flat timing as the late and early models
write_timing_model -scene $scene -library_name $name $::env(VIEWS_WORK)/lib/$name.lib
