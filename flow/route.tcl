source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(GRT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} { error "the global-route database holds no routes" }
set_dont_use $dont_use_cells
set block [ord::get_db_block]

source $::env(FLOW_DIR)/routing.tcl

# DETAILED ROUTE
route_with_antennas first
set last_route first

# CONSTRAINTS
# Read once the first extraction is in the session. Port delays count from the register that
# at_mean_arrival finds nearest the mean clock arrival on the parasitics loaded at that moment.
# Read on the global-route database without any, it chose a register that arrived 0.23 ns
# before sign-off's choice once extracted, and every port path of the release database moved by
# that much. The SPEF is read again afterwards, as sign-off does.
extract_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
# Setup from the scan inputs is false in functional mode (proven by make scan-inputs) and has
# 40 ns to spare in shift mode (50 ns period); timed as true at 13.33 ns, it blocked their
# hold repair (-0.072 ns left at a scan-input head in an earlier run).
read_sdc constraints/func_scan.sdc
read_sdc constraints/flow_hold.sdc
# scan_en is constant in both sign-off modes (as in the earlier stages).
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_corners

# POST-ROUTE REPAIR
# Extracted with the kit's corner rules, one scan-input path had 0.5 ns less slack than the
# global-route estimate. Only new and resized cells move, and only their nets are routed again.
# Slew is repaired first, by repeaters on the routed wires of the nets over
# post_route_slew_limit (flow/routing.tcl); the resizer's own slew repair is not used here:
# buffers that it added ended far from their loads once legalized (277 fF on wire19800).
# Repeaters on a clock trunk delay the registers behind them: tried on an earlier routed
# database, three repeaters on a 1.8 mm trunk left a delay-line register 0.65 ns later than its
# neighbour, and hold read -0.119 ns once the new wires were routed and extracted, although the
# repair before routing had met it. So the repair runs again on the new extraction, at most
# three rounds in all, until setup, hold and slew are met; later rounds add repeaters only
# where the limit itself is broken.
set repeaters 0
set changed 0
for {set round 1} {1} {incr round} {
  if {$round > 1} { extract_corners }
  set_case_analysis 0 [get_ports scan_en]
  set setup_wns [sta::worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set hold_wns [sta::worst_slack -min -corner fast]
  set over [llength [slow_slew_pins 0.75]]
  puts [format "route: round %d on extracted parasitics: setup %.3f ns, hold %.3f ns, %d pins over 0.75 ns" $round $setup_wns $hold_wns $over]
  if {$round > 1 && $setup_wns >= 0 && $hold_wns >= 0 && !$over} break
  if {$round > 3} { puts "route: WARNING timing or slew still unmet after three repair rounds"; break }
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
  global_route -start_incremental
  set limit [expr {$round == 1 ? $post_route_slew_limit : 0.75}]
  # A sized driver loads its own driver more, so sizing repeats, at most three passes a round.
  for {set pass 1} {$post_route_size_drivers && $pass <= 3} {incr pass} {
    lassign [size_slew_drivers $limit [expr {0.8 * $limit}] post${round}_$pass [expr {$pass == 1}]] sized buffered
    puts "route: $sized drivers sized and $buffered buffered for slew in round $round, pass $pass"
    if {!($sized + $buffered)} break
  }
  set added [route_repeaters $limit $route_repeater_spacing post$round]
  incr repeaters $added
  puts "route: $added repeaters on routed wires in round $round"
  # Setup with scan_en low (functional mode) and hold with it free (both modes), as in the
  # earlier stages; setup is repaired once more after hold.
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $post_route_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0.0
  unset_case_analysis [get_ports scan_en]
  set round_changed 0
  set still {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr round_changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend still $inst
    }
  }
  puts "route: post-route repair changed $round_changed instances in round $round"
  incr changed $round_changed
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {$hold_cell_padding} { set_placement_padding -masters sky130_fd_sc_hd__dlygate4sd3_1 -left 1 -right 1 }
  detailed_placement
  foreach inst $still { $inst setPlacementStatus PLACED }
  global_route -end_incremental -allow_congestion
  if {!$round_changed} break
  route_with_antennas repair
  set last_route repair
}

# REPORTS
write_db $::env(STAGE_DIR)/route.odb
extract_corners $::env(STAGE_DIR)/route.odb
set report [open $::env(STAGE_DIR)/timing.rpt w]
set_case_analysis 0 [get_ports scan_en]
puts $report [format "wns_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $report [format "tns_ns %.3f" [sta::total_negative_slack -max -corner slow]]
unset_case_analysis [get_ports scan_en]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min -corner fast]]
puts $report "changed_instances $changed"
puts $report "route_repeaters $repeaters"
set over [slow_slew_pins 0.75]
puts $report "slew_over_0.75_slow [llength $over]"
foreach entry [lrange $over 0 9] { puts $report [format "  %s %.3f" [get_full_name [lindex $entry 0]] [lindex $entry 1]] }
close $report
puts [read [open $::env(STAGE_DIR)/timing.rpt]]
file copy -force $::env(STAGE_DIR)/drc_$last_route.rpt $::env(STAGE_DIR)/drc.rpt
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
