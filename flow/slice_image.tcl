# Slice picture

read_db $::env(OUT_DIR)/4_place.odb
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Show the cells, macros and pins without wires
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

save_image -area $area -width 340 $::env(OUT_DIR)/lag_slice_place.png
puts "image: $::env(OUT_DIR)/lag_slice_place.png"
