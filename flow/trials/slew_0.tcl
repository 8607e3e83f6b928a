source [file join [file dirname [info script]] .. outline_2318.tcl]

# GLOBAL ROUTE
# No margin: the global-route estimate is held to the limit itself, and the later stages
# repair on extracted parasitics what the estimate missed (runs/29).
set grt_slew_margin 0
