source [file join [file dirname [info script]] .. outline_2318.tcl]

# FLOORPLAN
# Tried on release 1.2's strips.
set strip_rows {top 14 bottom 42}
# Soft placement blockages over the strips between the macro levels. The strips' cells moved
# along them and into the first level's rows, and the global route overflowed by 4,772
# (runs/35).
set channel_soft_blockages 1
