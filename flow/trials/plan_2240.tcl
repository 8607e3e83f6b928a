source [file join [file dirname [info script]] .. compact_apron.tcl]

# OUTLINE
# Between the goal and the released outline: the box whose free area holds the cells at about
# 60% after the growth from synthesis to sign-off of the released layout (1.48).
set core_side 2240.0
unset core_height
set west_gap_share 0.5

# WEST ARM
# The position macro, the input registers, the slip controller, the register port and the
# lanes of rows 0 to 3, at about half of its free area at synthesis.
set position_drop 0.0
set position_passage 364.0

# STRIPS
set strip_rows {top 16 bottom 16}

# LANES
# Rows 4 to 7 in the north strips beside the banks that hold their sums, one row a strip over
# the whole width.
set bind_regions 1
set west_arm_rows {0 1 2 3}
set lane_rows {
  4 {strip lower columns {west centre east}}
  5 {strip bottom columns {west centre east}}
  6 {strip upper columns {west centre east}}
  7 {strip top columns {west centre east}}
}

# PLACEMENT
set place_density 0.62
