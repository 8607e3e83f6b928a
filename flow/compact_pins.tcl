source [file join [file dirname [info script]] compact_tall_strip.tcl]

# PINS
# With the taller bottom strip, 1,581 of the 2,308 overflow left sat at the west-edge pins
# below the position macro, where 82 pins stood one met3 track apart, and in the corridor
# beside it. They stand two tracks apart, which the stretch below the position macro holds.
set west_pin_tracks 2
