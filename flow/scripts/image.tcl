set out $::env(BUILD_DIR)
read_db $out/place.odb

# Placed cells, macros and pins, without routing layers
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
save_image -area $area -width [expr {min(4000, int(12 * [lindex $area 2]))}] $out/place.png
