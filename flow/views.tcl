source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set corner $::env(VIEW_CORNER)
set rc [dict get {slow max fast min} $corner]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $::env(VIEW_DIR)/etowah_tdi_$corner.spef
read_spef -corner $corner $::env(VIEW_DIR)/etowah_tdi_$corner.spef

# TIMING MODEL
# One corner a session, so that the fast view does not take the slow corner's delays.
write_timing_model -scene $corner -library_name etowah_tdi_$corner -cell_name etowah_tdi $::env(VIEW_DIR)/etowah_tdi_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/etowah_tdi.lef
  write_verilog $::env(VIEW_DIR)/etowah_tdi.v
  write_sdc -no_timestamp $::env(VIEW_DIR)/etowah_tdi.sdc
}
