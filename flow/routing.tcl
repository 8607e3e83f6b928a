# Antenna repair and the post-route repair stay in this session: a new session's detailed
# route on a routed database stopped on a register pin without access (DRT-1231) and on wires
# that it read back as diagonal (DRT-1010).
proc route_with_antennas {tag} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 20 -verbose 1
  # The SRAM inputs state a gate area of their own (run-time LEF copies), at the end of wires
  # that cross a column of macros, so most violations are theirs. Each round leaves about a
  # tenth of the nets before it (719, 78, then 4).
  for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 20 -verbose 1
  }
}

# Extraction rewrites the wires that it reads and drops the router's patches (3,559 RECT shapes
# of a routed database became 411, and met3 broke its minimum area in 1,212 places), so it runs
# on a written copy in a session of its own.
proc extract_corners {{odb ""}} {
  if {$odb eq ""} {
    set odb $::env(STAGE_DIR)/extract.odb
    write_db $odb
  }
  exec env EXTRACT_ODB=$odb EXTRACT_DIR=$::env(STAGE_DIR) openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    $::env(FLOW_DIR)/extract.tcl > $::env(STAGE_DIR)/extract.log 2>@1
  foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/$corner.spef }
}
