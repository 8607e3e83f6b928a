source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
set floorplan_style compact
set pin_order designed

# The core is the box that gives target_utilization, rounded down to the row grid, so that
# the die stays inside the outline goal.
set outline_goal_um2 4930000

# Edge corridors carry the ten port-0 side pins of a macro on met2 and met4, with three
# tracks a pin beside the halo.
set corridor_tracks_per_pin 3

# The west arm holds the position macro against the west corridor and this much beside it.
set west_arm_spare 40.0

# Rows in the four horizontal strips of the north arm, as shares of what the outline leaves
# after macros and halos, from the cell area that each strip holds at 60% fill.
set strip_shares {top 0.125 upper 0.375 lower 0.375 bottom 0.125}

# Correction lanes by row: the strip beside the row's stage, and the ring columns spanned
set lane_rows {
  1 {strip lower columns {west}}
  2 {strip upper columns {west}}
  3 {strip top columns {west centre}}
  4 {strip upper columns {centre}}
  5 {strip lower columns {centre}}
  6 {strip lower columns {east}}
  7 {strip upper columns {east}}
}

# PIN GROUPS
# West-edge groups by stretch, south to north: below the position macro, and in the channel
# between the first two ring levels.
set west_pin_groups {
  below_position {enc_pos enc_valid clk_smp clk_reg rst_smp_n rst_reg_n scan_en test_mode}
  lower_channel {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
}
set pin_tracks 2
set edge_pin_margin 20.0

# PLACEMENT
# Timing-driven placement kept 49,753 um2 of buffers from its own repair_design on the
# 2589 um core (12.9% of the cell area); the placed repair that follows is enough.
set keep_resize_below_overflow 0.0
set place_density 0.66

# FLOORPLAN CHECK
set max_utilization 0.70
set max_local_utilization 0.80
