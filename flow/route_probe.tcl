source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# GLOBAL ROUTE OF A PLACED DATABASE
# The floorplan is judged by the overflow that the placed cells leave, with the layer
# adjustments of the global-route stage, before the clock tree.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_iterations 30 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -allow_congestion -verbose
