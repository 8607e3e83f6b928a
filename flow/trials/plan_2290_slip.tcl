source [file join [file dirname [info script]] plan_2290.tcl]

# SLIP CONTROLLER
# In plan_2290.tcl the position macro stood at the notch line and the slip controller shared
# the west arm's region with four lane rows: a sixth of it was placed in the bottom strip and
# the loop missed by 1.97 ns after placement. The position macro stands 90 um below the notch
# line, and the controller has the band above it and 150 um of the passage to itself. The
# west-edge pins below the position macro then stand two tracks apart.
set position_drop 90.0
set west_pin_tracks 2
set slip_box_width 150.0
