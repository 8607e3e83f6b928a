source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(CTS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
# Setup from the scan inputs is false in functional mode (proven by make scan-inputs) and has
# 40 ns to spare in shift mode (50 ns period); timed as true at 13.33 ns, it blocked their
# hold repair (-0.072 ns left at a scan-input head in an earlier run).
read_sdc constraints/func_scan.sdc
read_sdc constraints/flow_hold.sdc
# scan_en is constant in both sign-off modes, so its own paths to the 4,954 scan enables are
# not repaired after placement (they failed the 10 ns bound between the clocks by 3.7 ns at
# clk_reg flops); the shift paths through the scan inputs still are.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Signals stay on met1 to met4, so met5 carries only the supply straps.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# Overflow is reported and left to the detailed router rather than stopping the stage, so that
# every later check can be seen; the run table records it.
global_route -congestion_iterations 30 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose

# TIMING AFTER GLOBAL ROUTE
# Antennas are repaired after detailed routing: the repair's own reroute stops on any
# overflow (GRT-0232), and the global route leaves some for the detailed router.
# test_mode is constant in the flow's constraints, and the repair leaves a constant net alone,
# so it is freed here as at placement: held from then on, its net grew with routing to a
# 1.236 ns slew at the slow corner in an earlier sign-off run. Setup is repaired with scan_en
# low and hold with it free, as after the clock tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
# The slew margin is a setting (grt_slew_margin, with its reason in the settings).
repair_design -slew_margin $grt_slew_margin -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$hold_cell_padding} { set_placement_padding -masters sky130_fd_sc_hd__dlygate4sd3_1 -left 1 -right 1 }
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_loops.tcl
source $::env(FLOW_DIR)/report_clocks.tcl
write_db $::env(STAGE_DIR)/grt.odb
