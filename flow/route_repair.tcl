# One round of the route stage's post-route repair, in a session of its own (flow/route.tcl runs
# it); the round's detailed route runs in the next session (flow/route_session.tcl).
#   ROUTE_IN          the routed database of the round
#   ROUTE_OUT         the repaired database, whose changed nets have no wires
#   ROUTE_ROUND       the round's number, from 1
#   ROUTE_CHANGED     instances changed by the rounds before
#   ROUTE_REPEATERS   repeaters added by the rounds before
# Writes $STAGE_DIR/repair_$ROUTE_ROUND.txt: "route CHANGED REPEATERS" when the round changed
# instances and its database is to be routed, or "done CHANGED REPEATERS" when the stage ends
# here; then the session has written $STAGE_DIR/route.odb and the reports.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(ROUTE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set round $::env(ROUTE_ROUND)
set changed $::env(ROUTE_CHANGED)
set repeaters $::env(ROUTE_REPEATERS)
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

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

proc finish {why} {
  global block changed repeaters round
  puts "route: $why"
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
  check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
  set status [open $::env(STAGE_DIR)/repair_$round.txt w]
  puts $status "done $changed $repeaters"
  close $status
  exit
}

# POST-ROUTE REPAIR
# Extracted with the kit's corner rules, one scan-input path had 0.5 ns less slack than the
# global-route estimate. Only new and resized cells move, and only the nets whose pins were
# added, removed, resized or moved lose their wires and are routed again.
# Slew is repaired first, by repeaters on the routed wires of the nets over
# post_route_slew_limit (flow/routing.tcl); the resizer's own slew repair is not used here:
# buffers that it added ended far from their loads once legalized (277 fF on wire19800).
# Repeaters on a clock trunk delay the registers behind them: tried on an earlier routed
# database, three repeaters on a 1.8 mm trunk left a delay-line register 0.65 ns later than its
# neighbour, and hold read -0.119 ns once the new wires were routed and extracted, although the
# repair before routing had met it. So the repair runs again on the new extraction, at most
# three rounds in all, until setup, hold and slew are met; later rounds add repeaters only
# where the limit itself is broken.
set_case_analysis 0 [get_ports scan_en]
set setup_wns [sta::worst_slack -max -corner slow]
unset_case_analysis [get_ports scan_en]
set hold_wns [sta::worst_slack -min -corner fast]
set over [llength [slow_slew_pins 0.75]]
puts [format "route: round %d on extracted parasitics: setup %.3f ns, hold %.3f ns, %d pins over 0.75 ns" $round $setup_wns $hold_wns $over]
if {$round > 1 && $setup_wns >= 0 && $hold_wns >= 0 && !$over} { finish "met after round [expr {$round - 1}]" }
if {$round > 3} { finish "WARNING timing or slew still unmet after three repair rounds" }
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
set nets_before [net_signatures]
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
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental -allow_congestion
if {!$round_changed} { finish "round $round changed no instance" }
puts "route: $rerouted nets lose their wires in round $round"
write_db $::env(ROUTE_OUT)
set status [open $::env(STAGE_DIR)/repair_$round.txt w]
puts $status "route $changed $repeaters"
close $status
