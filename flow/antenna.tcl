source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(ROUTE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# LAST ANTENNA ROUNDS
# A few long nets into placement buffers stay over their ratio by a few percent after the
# routing stage's rounds, so these rounds add diodes with a wider margin.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(STAGE_DIR)/antenna.odb
