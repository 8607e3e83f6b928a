source $::env(FLOW_DIR)/load.tcl
read_db $::env(EXTRACT_ODB)

# The database carries the via resistances of the platform's setRC.tcl (via3 0.377 and via4
# 0.006 ohm a cut), which sign-off replaces by the kit's. Set the kit's here too, so that both
# extractions agree (up to 9 ps an endpoint apart on the release database).
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
set corners {slow max fast min}
if {[info exists ::env(EXTRACT_TYPICAL)] && $::env(EXTRACT_TYPICAL)} { lappend corners typ nom }
foreach {corner rc} $corners {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $::env(EXTRACT_DIR)/$corner.spef
}
