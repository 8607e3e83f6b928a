source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(PDN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
read_sdc constraints/flow.sdc
set_dont_use $dont_use_cells

# BLOCKAGES DURING GLOBAL PLACEMENT
# The global placer adds every placement blockage, unclipped, to the fixed area of each
# region, so the notch alone took each lane region's utilization below zero and placement
# diverged. The notch and the pin aprons hold no rows, so the blockages are lifted for global
# placement and put back before legalization.
set block [ord::get_db_block]
set lifted_blockages {}
if {[llength [$block getRegions]]} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}

# GLOBAL PLACEMENT
# Without a designed pin order, a first pass without pins lets the pin placer see where the
# logic went.
if {$pin_order ne "designed"} {
  global_placement -skip_io -density $place_density
  source $::env(FLOW_DIR)/pins.tcl
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$pin_excludes
}
# Timing-driven, so that a register of the slip loop is not pulled away from the loop toward
# the distant macros that it feeds.
# The CI stop checks constraints, supplies, taps and the floorplan, not the quality of the
# placement, so it places without the timing and routability passes.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  global_placement -density $place_density
} else {
  global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow $keep_resize_below_overflow
}

foreach blockage $lifted_blockages {
  lassign $blockage x0 y0 x1 y1 soft density
  set restored [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} { $restored setSoft }
  $restored setMaxDensity $density
}

# REGIONS AFTER GLOBAL PLACEMENT
# Buffers that the repair puts on long nets through a region could not be legalized outside
# it, so the groups are dropped once the lanes are placed. The regions keep their members
# for the fill report after legalization.
if {[llength [$block getRegions]]} {
  set fill_step global
  source $::env(FLOW_DIR)/region_fill.tcl
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
}

# SCAN CHAINS
source $::env(FLOW_DIR)/stitch.tcl

# CI CHECKS
# Resets have no input delay by design (a bounded asynchronous input), so that one check is left out.
sta::redirect_file_begin $::env(STAGE_DIR)/check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
sta::redirect_file_end
if {[file size $::env(STAGE_DIR)/check_setup.rpt] > 0} {
  puts [read [open $::env(STAGE_DIR)/check_setup.rpt]]
  error "check_setup is not clean"
}
# Cells are not legal yet, so the supplies are checked by connection here; the grid itself
# passed check_power_grid in its own stage.
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { error "$floating supply pins are not connected" }
write_db $::env(STAGE_DIR)/global.odb
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} { exit }

# BUFFER TREES
# The nets named in fanout_tree_nets get buffer trees by location before the repair
# (flow/fanout_trees.tcl); with none named, the repair alone buffers them.
if {[llength $fanout_tree_nets]} { source $::env(FLOW_DIR)/fanout_trees.tcl }

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
# test_mode is constant in the flow's constraints, and the repair leaves a constant net alone,
# so its net to the 240 clock gates and the macro selects is buffered with it free.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# LEGALIZATION AND SETUP REPAIR
# conb_1 next to some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
if {[llength [$block getRegions]]} {
  set fill_step legal
  source $::env(FLOW_DIR)/region_fill.tcl
}

# REPORTS
estimate_parasitics -placement
source $::env(FLOW_DIR)/report_loops.tcl
write_db $::env(STAGE_DIR)/place.odb
