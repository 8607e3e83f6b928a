source [file join [file dirname [info script]] .. outline_2318.tcl]

# FLOORPLAN
# Tried on release 1.2's strips.
set strip_rows {top 14 bottom 42}
# The settings of east_gap_64.tcl and channel_soft.tcl together. The global route
# overflowed by 4,975 (runs/35).
set channel_soft_blockages 1
set west_gap_share 0.64
