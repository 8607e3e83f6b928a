source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(CTS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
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
global_route -congestion_iterations 20 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose

# ANTENNAS AND TIMING AFTER GLOBAL ROUTE
# Each antenna round reroutes its nets through every congestion iteration, over 10 minutes a
# round while overflow remains, so two rounds are run here and the rest is left to the router.
repair_antennas -iterations 2 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 20 -verbose 1
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
write_db $::env(STAGE_DIR)/route.odb
