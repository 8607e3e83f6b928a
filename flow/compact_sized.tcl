source [file join [file dirname [info script]] compact.tcl]

# OUTLINE
# The smallest box whose corridors and gaps carry the nets that cross each macro level at
# about a third of their tracks, and whose strips and west arm hold their cells at about 55%
# after the growth measured at placement.
set core_side 2300.0
set position_passage 396.0
set strip_rows {top 16 bottom 22}

# FLOORPLAN CHECK
set max_utilization 0.60
set max_local_utilization 0.70
