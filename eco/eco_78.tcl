source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_sdc constraints/flow_hold.sdc
# scan_en is constant in both sign-off modes (as in the base flow).
set_false_path -from [get_ports scan_en]
# Setup from the scan inputs is false in functional mode (proven by make scan-inputs) and has
# 40 ns to spare in shift mode (50 ns period), as in the base flow.
read_sdc constraints/func_scan.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
source $::env(FLOW_DIR)/routing.tcl

set block [ord::get_db_block]
set max_rounds $::env(ECO_ROUNDS)
set setup_target $::env(ECO_SETUP_MARGIN)

# BASE STATE
# Every instance of the frozen database with its master and place. The rounds may touch at
# most 5% of the cells, taps and fill not counted.
set base {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set base [$inst getName] [list $master {*}[$inst getLocation]]
  if {![string match "*tapvpwrvgnd*" $master] && ![string match "*__fill*" $master] && ![string match "*decap*" $master]} { incr logic_cells }
}
set touch_limit [expr {int(0.05 * $logic_cells)}]
puts "eco: $logic_cells cells without taps and fill, at most $touch_limit may change"

# The clock tree is frozen: its nets and buffers are held while timing is repaired. A clock gate
# stays free, since its enable net may still be buffered, and no other size of gate may be used.
# The hold is lifted for routing, because antenna repair may add a diode to a clock net.
proc hold_clock_tree {hold} {
  set cells 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match "*lclkp*" [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch $hold
        incr cells
      }
    }
  }
  return $cells
}
set clock_cells [hold_clock_tree 1]
hold_clock_tree 0
if {!$clock_cells} { error "no clock tree found" }
puts "eco: $clock_cells clock cells held during repair"
set_dont_use [concat $dont_use_cells sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*]

proc touched_instances {} {
  set touched {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "*__fill*" $master]} continue
    set name [$inst getName]
    if {![dict exists $::base $name] || [dict get $::base $name] ne [list $master {*}[$inst getLocation]]} { lappend touched $inst }
  }
  return $touched
}

set record [open $::env(STAGE_DIR)/rounds.rpt w]
puts $record "round setup_wns_ns setup_tns_ns hold_wns_ns touched_instances"

for {set round 0} {1} {incr round} {
  extract_corners
  set_case_analysis 0 [get_ports scan_en]
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set hold_wns [sta::worst_slack -min -corner fast]
  set touched [llength [touched_instances]]
  puts $record [format "%d %.3f %.3f %.3f %d" $round $setup_wns $setup_tns $hold_wns $touched]
  flush $record
  if {($setup_wns >= $setup_target && $hold_wns >= 0.0) || $round == $max_rounds} break

  # REPAIR
  # The repair estimates new nets from a global route: without one in the session it crashed
  # (signal 11 in getPinGridPositions), and with placement estimates beside the SPEF it stopped
  # on EST-0104. Setup is repaired with scan_en low, as in the functional sign-off mode, and hold
  # with it free, so that the shift paths keep their hold.
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental
  hold_clock_tree 1
  set_case_analysis 0 [get_ports scan_en]
  # Buffer removal crashed in its slew estimate (signal 11 in stitchTrees) in a second round.
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $post_route_hold_margin

  # Only new and resized cells move in legalization. conb_1 keeps a free site on each side
  # (npc.2) while cells are legalized. The padding is cleared before the placement check: in the
  # base database, antenna diodes that the router's repair placed abut 16 tie cells, which the
  # check counts against the padding although sign-off DRC passed there.
  set still {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] && [dict get $base $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend still $inst }
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $still { $inst setPlacementStatus PLACED }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  hold_clock_tree 0
  set changed [llength [touched_instances]]
  if {$changed > $touch_limit} { error "round $round touches $changed instances, over the limit of $touch_limit" }

  # REROUTE
  # Only nets whose pins were added, removed, resized or moved lose their wires and are routed
  # again; the rest, the clock tree among them, keep theirs.
  set after [net_signatures]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: round [expr {$round + 1}] routes $rerouted nets again"
  global_route -end_incremental -allow_congestion
  route_with_antennas round$round
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
}
close $record
puts [read [open $::env(STAGE_DIR)/rounds.rpt]]

# VIEWS
check_placement -verbose
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
if {$setup_wns < 0 || $hold_wns < 0} { error "timing is not met after $round rounds" }
