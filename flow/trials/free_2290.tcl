source [file join [file dirname [info script]] plan_2290.tcl]

# LANES
# The same box with no region, as release 1.1 was placed: every lane goes where its nets pull it.
set bind_regions 0
