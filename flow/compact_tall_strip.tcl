source [file join [file dirname [info script]] compact_open_gaps.tcl]

# BOTTOM STRIP
# At 2318 um the west arm's nets to the north arm's centre and east were routed through the
# notch (about 4,000 of horizontal overflow there) and across the first macro level, since the
# 75 um bottom strip had too few tracks eastward. The box grows 55 um north and the bottom
# strip takes the 20 rows.
set core_height 2372.0
set strip_rows {top 14 bottom 42}
