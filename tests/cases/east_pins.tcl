source flow/outline_2318.tcl

# Column sums moved to the east edge, which the floorplan reserves for the chip's neighbour
dict set pin_edges sum_data east
dict set pin_edges sum_valid east
