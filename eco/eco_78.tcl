source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
# scan_en is constant in both sign-off modes (as in the base flow).
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]

set block [ord::get_db_block]
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set max_rounds $::env(ECO_ROUNDS)
set setup_target $::env(ECO_SETUP_MARGIN)

# BASE STATE
# Every instance of the frozen database with its master and place. The rounds may touch at
# most 5% of the cells, taps and fill not counted.
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set logic_cells 0
foreach inst [$block getInsts] {
  if {![string match "*tapvpwrvgnd*" [[$inst getMaster] getName]] && ![string match "*__fill*" [[$inst getMaster] getName]] && ![string match "*decap*" [[$inst getMaster] getName]]} { incr logic_cells }
}
set touch_limit [expr {int(0.05 * $logic_cells)}]
puts "eco: $logic_cells cells without taps and fill, at most $touch_limit may change"

# The clock tree is frozen: its nets and the cells that drive them are left alone.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] setDoNotTouch 1; incr clock_cells }
  }
}
if {!$clock_cells} { error "no clock tree found" }
puts "eco: $clock_cells clock cells held"

proc extract_corners {tag} {
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(STAGE_DIR)/${tag}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_DIR)/${tag}_$corner.spef
  }
}

proc touched_instances {} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match "FILLER*" $name] || [string match "*fill*" [[$inst getMaster] getName]]} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $::base $name] || [dict get $::base $name] ne $now} { lappend touched $inst }
  }
  return $touched
}

set record [open $::env(STAGE_DIR)/rounds.rpt w]
puts $record "round setup_wns_ns setup_tns_ns hold_wns_ns touched_instances"

for {set round 0} {1} {incr round} {
  extract_corners round$round
  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  set touched [llength [touched_instances]]
  puts $record [format "%d %.3f %.3f %.3f %d" $round $setup_wns $setup_tns $hold_wns $touched]
  flush $record
  if {($setup_wns >= $setup_target && $hold_wns >= $hold_margin) || $round == $max_rounds} break

  # REPAIR
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move in legalization.
  set changed [touched_instances]
  if {[llength $changed] > $touch_limit} { error "round $round touches [llength $changed] instances, over the limit of $touch_limit" }
  set still {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend still $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $still { $inst setPlacementStatus PLACED }

  # REROUTE
  # Nets on a new, resized or moved cell lose their wires and are routed again.
  set nets {}
  foreach inst [touched_instances] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/drc_round$round.rpt -droute_end_iter 20 -verbose 1
  if {[check_antennas]} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $::env(STAGE_DIR)/drc_round$round.rpt -droute_end_iter 20 -verbose 1
  }
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
}
close $record
puts [read [open $::env(STAGE_DIR)/rounds.rpt]]
if {$setup_wns < 0 || $hold_wns < 0} { error "timing is not met after $round rounds" }

# VIEWS
check_placement -verbose
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog $::env(STAGE_DIR)/final.v
