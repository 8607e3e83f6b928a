source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(GRT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} { error "the global-route database holds no routes" }

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 20 -verbose 1

# ANTENNAS
# The SRAM inputs state a gate area of their own (run-time LEF copies), at the end of wires that
# cross a column of macros, so most violations are theirs. Each round adds diodes and routes
# again, and leaves about a tenth of the nets before it (719, 78, then 4). The rounds stay in
# this session: a new session's detailed route on the routed database stopped on a register
# pin without access (DRT-1231).
for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 20 -verbose 1
}
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(STAGE_DIR)/route.odb
