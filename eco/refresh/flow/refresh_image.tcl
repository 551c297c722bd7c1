# Picture of a level after the ECO `refresh`: the placed cells with the routing layers hidden, and
# the cells that the ECO added (the new registers and the eco_refresh_* gates) highlighted.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

set start_names {}
set stream [open $::env(START_CELLS)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} {
    dict set start_names $name 1
  }
}
close $stream
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
puts "refresh image: $added cells added by the ECO highlighted"
save_image -area $area -width 1600 $::env(IMAGE_FILE)
exit
