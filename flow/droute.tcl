# The first detailed route of the global-route database, in a stage of its own, so that a change
# to the antenna or post-route repair (flow/route.tcl) starts from its database.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(GRT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} { error "the global-route database holds no routes" }
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/macro_guides.tcl

guide_round_macros first
detailed_route -output_drc $::env(STAGE_DIR)/drc_first.rpt -droute_end_iter 20 -verbose 1
write_db $::env(STAGE_DIR)/droute.odb
