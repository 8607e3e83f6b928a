source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
set floorplan_style compact
set pin_order designed

# The core is the box that gives target_utilization, rounded down to the site and row grids, so that
# the die stays inside the outline goal.
set outline_goal_um2 4930000

# Edge corridors carry the ten port-0 side pins of a macro on met2 and met4, with three
# tracks a pin beside the halo.
set corridor_tracks_per_pin 3

# The west arm holds the position macro against the west corridor, the correction lanes of
# rows 0 to 3, the slip controller and the input registers, and leaves a passage beside the
# position macro for the nets on their way north.
set position_passage 273.0

# Rows of the top and bottom strips; the lower and upper strips share the rest. The bottom
# strip also carries the traffic that leaves the west arm eastward.
set strip_rows {top 14 bottom 22}

# Correction lanes of rows 4 to 7, by row: the strip at the banks that hold the row's sums,
# and the ring columns spanned. Rows 0 to 3 stay in the west arm, next to their input
# registers, so that only their corrected samples cross the first macro level.
set lane_rows {
  4 {strip lower columns {centre east}}
  5 {strip bottom columns {centre east}}
  6 {strip upper columns {centre east}}
  7 {strip top columns {centre east}}
}

# PIN GROUPS
# Every west-edge group stands below the position macro, one track apart, so that none of
# their nets has to cross the inside corner.
set west_pin_groups {
  below_position {enc_pos enc_valid clk_smp clk_reg rst_smp_n rst_reg_n scan_en test_mode reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
}
set pin_tracks 2
set west_pin_tracks 1
set west_pin_apron 0.0
set edge_pin_margin 20.0

# PLACEMENT
# Timing-driven placement kept 49,753 um2 of buffers from its own repair_design on the
# 2589 um core (12.9% of the cell area); the placed repair that follows is enough.
set keep_resize_below_overflow 0.0
set place_density 0.66

# FLOORPLAN CHECK
set max_utilization 0.70
set max_local_utilization 0.80
