source [file join [file dirname [info script]] .. outline_2318.tcl]

# OUTLINE
# The box of the specification's outline goal, from target_utilization.
unset core_side core_height
set west_gap_share 0.5

# WEST ARM
# The position macro, the input registers, the slip controller, the register port and the
# lanes of rows 0 to 3. The passage is chosen so that the west arm and the strips fill about
# alike.
set position_drop 0.0
set position_passage 330.0

# STRIPS
set strip_rows {top 14 bottom 14}

# LANES
# Rows 4 to 7 in the north strips beside the banks that hold their sums, one row a strip over
# the whole width. Three rows along each macro edge, a 30 um band along the south edge and a
# 60 um band along the west corridor stay outside the regions, for the logic that belongs to
# none: capture and write registers, pointer copies, input registers, register port and the
# buffers of the later stages.
set bind_regions 1
set west_arm_rows {0 1 2 3}
set lane_rows {
  4 {strip lower columns {west centre east}}
  5 {strip bottom columns {west centre east}}
  6 {strip upper columns {west centre east}}
  7 {strip top columns {west centre east}}
}
set region_edge_band 8.16
set west_arm_south_band 30.0
set west_arm_west_band 60.0

# PLACEMENT
set place_density 0.72
