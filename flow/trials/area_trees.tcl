source [file join [file dirname [info script]] .. outline_2318.tcl]

# PLACEMENT
# Buffer trees by location for the three nets that span the die. The repair chained about 40
# buffer_12 and buffer_16 in series on the sample-domain reset, about 10 ns to the ring's sum
# registers at the slow corner, which set the 78 MHz revision's worst paths, and 145 large
# buffers on scan_en (runs/29). Groups of at most 24 loads with a buffer_4 each, then at most
# 8 buffer inputs a group with a buffer_8, level by level.
set fanout_tree_nets {smp_rst_n scan_en test_mode}

# GLOBAL ROUTE
# The placement stage's margin, as in flow/trials/slew_20.tcl.
set grt_slew_margin 20
