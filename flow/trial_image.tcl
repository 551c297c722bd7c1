read_db $::env(ODB_FILE)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true

# the supply straps on M8 and M9 would hide the routes below them
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -area $area -width 1600 $::env(IMAGE_FILE)
exit
