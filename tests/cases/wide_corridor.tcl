source flow/outline_2318.tcl

# Edge corridors with more tracks a side pin than the floorplan left room for
set corridor_tracks_per_pin 6
