source [file join [file dirname [info script]] compact_sized.tcl]

# OUTLINE
# At 2300 um the first macro level was crossed over its macros beside the west arm (6,053 of
# vertical overflow, about 100 tracks a gcell row) and the west gap overflowed too, while the
# east gap did not. The west gap is widened by about 50 um, 18 um of it from a larger box and
# the rest from the east gap.
set core_side 2318.0
set west_gap_share 0.68
set strip_rows {top 14 bottom 22}
