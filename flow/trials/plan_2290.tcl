source [file join [file dirname [info script]] .. outline_2318.tcl]

# OUTLINE
# Between the goal and the released outline. The west gap gives the nets that leave the west
# arm northward about 386 tracks with the west corridor, against about 290 of them, and the
# east gap keeps 55 um (40 um of halos and its side pins). The height gives the lane strips
# about half of their rows after the growth at placement.
set core_side 2290.0
set core_height 2300.0
set west_gap_share 0.713

# WEST ARM
# The position macro, the input registers, the slip controller, the register port and the
# lanes of rows 0 to 3.
set position_drop 0.0
set position_passage 380.0

# STRIPS
# The bottom strip also carries the nets that leave the west arm eastward.
set strip_rows {top 16 bottom 26}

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
set place_density 0.62
