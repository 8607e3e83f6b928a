source [file join [file dirname [info script]] area_reset_tree.tcl]

# DETAILED ROUTE
# Driver sizing before the route stage's repeaters, as in flow/trials/slew_20_sizing.tcl.
set post_route_size_drivers 1
