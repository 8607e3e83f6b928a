source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
# Trial: place.tcl from its own global.odb on (runs/31).
read_db $::env(GLOBAL_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
read_sdc constraints/flow.sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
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
