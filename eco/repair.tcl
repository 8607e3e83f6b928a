source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(ROUND_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set spef_dir $::env(SPEF_DIR)

# PARASITICS AND CONSTRAINTS
# Sign-off's functional mode, on the round's extraction, with the SPEF read before the
# constraints so that the port delays count from the register that sign-off picks. The flow's
# extra hold margin on the scan inputs stands in for the typical corner, which is not loaded.
proc read_round_spef {} {
  foreach corner {slow fast} { read_spef -corner $corner $::spef_dir/$corner.spef }
}
read_round_spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
read_sdc constraints/flow_hold.sdc
set_propagated_clock [all_clocks]
read_round_spef
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# BASE STATE
# Each instance of the frozen base with its master and place, as the driver wrote them.
set base {}
set listing [open $::env(ECO_BASE_STATE)]
while {[gets $listing line] >= 0} { dict set base [lindex $line 0] [lrange $line 1 end] }
close $listing

proc instance_state {inst} { list [[$inst getMaster] getName] {*}[$inst getLocation] }

proc changed_from {reference} {
  set changed {}
  foreach inst [$::block getInsts] {
    if {[string match "*__fill*" [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [instance_state $inst]} { lappend changed $inst }
  }
  return $changed
}

# The clock tree is frozen: its nets and buffers are held while timing is repaired. A clock gate
# stays free, since its enable net may still be buffered, and no other size of gate may be used.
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
set_dont_use [concat $dont_use_cells sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*]

set start {}
foreach inst [$block getInsts] { dict set start [$inst getName] [instance_state $inst] }

# REPAIR
# The repair estimates new nets from a global route: without one in the session it crashed
# (signal 11 in getPinGridPositions), and with placement estimates beside the SPEF it stopped
# on EST-0104. Buffer removal crashed in its slew estimate (signal 11 in stitchTrees). Gates are
# not cloned and pins not swapped, so that the netlist changes by buffering and sizing only.
set before [net_signatures]
remove_fillers
global_route -start_incremental

# ELECTRICAL AND PORT CLOCKS (eco/electrical.tcl)
# The clock delay cells are the base's close stage's only. The 78 MHz revision keeps the base's
# clock tree, but its rounds size drivers for slew as the close stage does: without that, its
# first round in the empty-build run moved an xnor2_1 whose output then reached 0.869 ns of slew
# against 0.75, and sign-off failed electrical (runs/26).
set clock_delays 0
set macro_buffers 0
set slew_resized 0
set room_resized 0
if {$::env(ECO_ELECTRICAL)} {
  source eco/electrical.tcl
  if {$::env(ECO_CLOCK_CELLS)} {
    set clock_delays [align_port_clocks $::env(ECO_PORT_SKEW_NS)]
    incr clock_delays [skew_setup_endpoints $::env(ECO_SKEW_TARGET) 0.5 $::env(ECO_SKEW_CELL_DELAY)]
  }
  lassign [buffer_macro_outputs] macro_buffers room_resized
  # Buffers at macro outputs change the input slew of the nets behind them, so drivers are
  # sized for slew only in a round that adds none, on the extraction that shows their effect.
  if {!$macro_buffers} { set slew_resized [size_up_slews 0.70] }
}

if {![hold_clock_tree 1]} { error "no clock tree found" }
# Sizing only. In a session that starts from a routed database the global router holds no route
# for a net that has wires (global_route routes 0 nets there), and rebuffering such a net
# stopped on RSZ-0074 ("found route to 1 pins, expected 3") in the 78 MHz ECO of the sized
# outline's base (runs/21) and again with a fresh global route in front.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -skip_buffering
repair_timing -hold -hold_margin $post_route_hold_margin

# Only new and resized cells move in legalization. conb_1 keeps a free site on each side
# (npc.2) while cells are legalized. The padding is cleared before the placement check: in the
# base database, antenna diodes that the router's repair placed abut 16 tie cells, which the
# check counts against the padding although sign-off DRC passed there.
# The unchanged cells within 10 um in x and 5.44 um (two rows) in y of a grown or new cell stay
# movable too, so that the legalizer can shift them a few sites: with every unchanged cell
# locked, cells sized up in the full channel beside ring macro 6 moved up to 83 um, and a
# register moved 71 um broke the slew limit on three nets that had met it (runs/22).
set dbu [$block getDbUnitsPerMicron]
set windows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [instance_state $inst]} continue
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - round(5.44 * $dbu)}] \
    [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + round(5.44 * $dbu)}]]
}
proc in_window {inst} {
  set box [$inst getBBox]
  foreach window $::windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
# Registers and every cell on a clock net stay locked inside the windows too: in the clean-checkout
# run's fourth close round (runs/23) six read_capture registers of ring bank 6 shifted, their
# clock leaf net was routed again, and its six clock pins broke the slew limit at 1.07 ns.
proc on_clock {inst} {
  if {[[$inst getMaster] isSequential]} { return 1 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set still {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [instance_state $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[in_window $inst] && ![string match "*tapvpwrvgnd*" [[$inst getMaster] getName]] && ![on_clock $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend still $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $still { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "FIRM" && [string match "macro_output_buffer*" [$inst getName]]} { $inst setPlacementStatus PLACED } }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
hold_clock_tree 0

# TOUCHED INSTANCES
set in_round [changed_from $start]
set in_total [changed_from $base]
set added 0
set resized 0
set moved 0
foreach inst $in_round {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    incr moved
  }
}

# REROUTE LIST
# Only nets whose pins were added, removed, resized or moved lose their wires; the rest, the
# clock tree among them, keep theirs. Their global routes are redone here, and the detailed
# route runs in a session of its own (eco/route.tcl).
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental -allow_congestion
source eco/guides.tcl
set boxed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  if {[detour_guides [$block findNet $name] 50.0 20.0]} {
    puts "eco: $name guided by the box of its pins"
    incr boxed
  }
}
write_db $::env(STAGE_DIR)/placed.odb

set summary [open $::env(STAGE_DIR)/repair.txt w]
puts $summary "touched_round [llength $in_round]"
puts $summary "touched_total [llength $in_total]"
puts $summary "added $added"
puts $summary "resized $resized"
puts $summary "moved $moved"
puts $summary "rerouted_nets $rerouted"
puts $summary "boxed_nets $boxed"
puts $summary "clock_delays $clock_delays"
puts $summary "macro_buffers $macro_buffers"
puts $summary "slew_resized $slew_resized"
puts $summary "room_resized $room_resized"
close $summary
puts "eco: [llength $in_round] instances touched in the round ($added added, $resized resized, $moved moved), [llength $in_total] in all, $rerouted nets to route again"
