source [file join [file dirname [info script]] compact_west_gap.tcl]

# POSITION MACRO
# At 2300 um the tree's legalization failed on the slip controller's clock buffers and bank
# 0's write pointer, between the position macro and ring macro 0, which stood 84 um apart
# (130 um on the signed-off floorplan). The position macro stands 60 um lower.
set position_drop 60.0
