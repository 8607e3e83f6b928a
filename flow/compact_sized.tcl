source [file join [file dirname [info script]] compact.tcl]

# OUTLINE
# The smallest box whose corridors and gaps carry the nets that cross each macro level at
# about a third of their tracks, and whose strips and west arm hold their cells at about 55%
# after the growth measured at placement. The west arm takes 30 um more of the height than
# the strips' share would give, because at 2300 um it was filled to 55% and the north strips
# to 33%, and the tree's legalization failed beside the position macro.
set core_side 2300.0
set position_passage 436.0
set strip_rows {top 14 bottom 20}

# FLOORPLAN CHECK
set max_utilization 0.60
set max_local_utilization 0.70
