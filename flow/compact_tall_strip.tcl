source [file join [file dirname [info script]] compact_final.tcl]

# BOTTOM STRIP
# At 2318 um the west arm's nets still crossed the first macro level over ring macro 0 and
# crowded the passage beside the position macro (12,522 of overflow, 9,290 of it there), and
# gaps without rows made it worse (32,076). The box grows 55 um north and the bottom strip,
# where those nets turn east, takes the 20 rows.
set core_height 2372.0
set strip_rows {top 14 bottom 42}
