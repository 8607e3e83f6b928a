source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(GLOBAL_ODB)

# Cells along the notch still overlap its blockage before legalization (157 in one run), so
# the CI stop legalizes the global placement before the floorplan check and the early
# sign-off read it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
write_db $::env(STAGE_DIR)/legal.odb
