source [file join [file dirname [info script]] .. outline_2318.tcl]

# FLOORPLAN
# Tried on release 1.2's strips.
set strip_rows {top 14 bottom 42}
# The east gap 9 um wider, taken from the west gap. The global route overflowed by 1,112
# against 713, at the same mouth of the lower strip (runs/35).
set west_gap_share 0.64
