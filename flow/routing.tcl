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

proc extract_corners {} {
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(STAGE_DIR)/$corner.spef
  }
  foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/$corner.spef }
}
