source [file join [file dirname [info script]] slew_20.tcl]

# DETAILED ROUTE
# The route stage sizes the drivers of nets over its slew limit before it adds repeaters: at this
# margin it ended with 32 such nets of 35 to 220 um of routed path, too short for a repeater
# (runs/32).
set post_route_size_drivers 1
