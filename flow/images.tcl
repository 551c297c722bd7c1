read_db $::env(ODB_FILE)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# the image size is taken from the area, since the hidden window has none of its own
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -area $area -width 1600 $::env(IMAGE_DIR)/cells.png

gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 1600 $::env(IMAGE_DIR)/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1600 $::env(IMAGE_DIR)/congestion.png
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 $::env(IMAGE_DIR)/route.png
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false

gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
save_image -area $area -width 1600 $::env(IMAGE_DIR)/supply.png
exit
