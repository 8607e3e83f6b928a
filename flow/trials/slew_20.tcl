source [file join [file dirname [info script]] .. outline_2318.tcl]

# GLOBAL ROUTE
# The placement stage's margin. The routing stage repairs every pin over 85% of the limit on
# extracted parasitics after detailed routing, and the close stage every pin over 0.70 ns on
# sign-off's extraction, so the wider margin here is not what holds the limit (runs/29).
set grt_slew_margin 20
