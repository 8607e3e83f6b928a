# The views' netlist, SPEF and functional SDC, as the read-back loads them
source $::env(FLOW_DIR)/views.tcl

# SRAM PATHS
set macros [get_cells -hierarchical *u_macro]
set inputs [get_pins -of_objects $macros -filter "direction == input"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "sram paths: $::env(VIEW_CORNER) setup into the SRAMs"
report_checks -path_delay max -to $inputs -format end -group_path_count 1
puts "sram paths: $::env(VIEW_CORNER) setup from the SRAMs"
report_checks -path_delay max -through $outputs -format end -group_path_count 1
puts "sram paths: $::env(VIEW_CORNER) hold into the SRAMs"
report_checks -path_delay min -to $inputs -format end -group_path_count 1
puts "sram paths: $::env(VIEW_CORNER) hold from the SRAMs"
report_checks -path_delay min -through $outputs -format end -group_path_count 1
