source $::env(FLOW_DIR)/load.tcl
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(EXTRACT_DIR)/$corner.spef
}
