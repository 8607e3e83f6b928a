source $::env(FLOW_DIR)/load.tcl
read_db $::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Blockages/*" visible true

# PICTURE KIND
# A density map shows cells, macros and blockages only. A layout shows the macros, the cells
# and the signal wires on met1 to met4, without the supply straps, which would cover the rest.
if {$::env(PICTURE_KIND) eq "density"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
} else {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/met5" visible false
  gui::set_display_controls "Layers/via4" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
