source [file join [file dirname [info script]] compact_pins.tcl]

# DENSITY, PASSAGE AND PINS
# At 2317.94 x 2371.84 um the placer packed the passage beside the position macro to 63% of
# its free area and the corner around the west-edge pins, at a target density of 0.66, while
# the north arm held 22%; global routing after the tree overflowed by 1,403 there. At 0.50
# the cells spread north over the first macro level and 4,000 overflowed across it; at 0.55,
# 818. What 0.55 left: up to 26 vertical tracks a gcell row short where the passage starts
# (11 um at 2.39 adjusted tracks per um, and the cells that a wider passage draws need their
# share), and 256 between the west-edge pins two tracks apart (runs/20). At 466 um the first
# run to detailed routing still overflowed by 211 beside and below the position macro; at
# 486 um the global route of the tree's database had none. The box is unchanged, so the notch
# becomes 1337.22 x 821.44 um, still a fifth of it.
set place_density 0.55
set position_passage 486.0
set west_pin_tracks 3
