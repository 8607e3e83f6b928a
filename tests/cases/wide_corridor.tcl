source flow/compact_apron.tcl

# Edge corridors wider than the ones that the floorplan left
set edge_corridor 80.0
