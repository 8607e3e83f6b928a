source [file join [file dirname [info script]] .. outline_2318.tcl]

# PLACEMENT
# A buffer tree by location for the sample-domain reset alone. The repair chained about 40
# buffer_12 and buffer_16 in series on it, about 10 ns to the ring's sum registers at the slow
# corner, which set the 78 MHz revision's worst paths (runs/29). Groups of at most 24 loads
# with a buffer_4 each, then at most 8 buffer inputs a group with a buffer_8. Trees on
# scan_en and test_mode as well (flow/trials/area_trees.tcl) doubled those nets' wire (34 mm
# and 7 mm more) and the global route's overflow grew from 339 to 882, while their timing is
# held constant in both sign-off modes (runs/31).
set fanout_tree_nets {smp_rst_n}

# GLOBAL ROUTE
# The placement stage's margin, as in flow/trials/slew_20.tcl.
set grt_slew_margin 20
