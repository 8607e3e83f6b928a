source $::env(FLOW_DIR)/load.tcl
read_db $::env(PICTURE_ODB)

# Cells, macros and blockages only, so that the density of the placement shows
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
