read_db $::env(WORK_DIR)/place.odb

# PLACEMENT PICTURE
# Cells, macros and pins without the supply grid, about 1000 pixels wide.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/StdCells/Sequential" visible true
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
save_image -area "0 0 $width $height" -resolution [expr {$width / 1000.0}] $::env(PICTURE)
