source [file join [file dirname [info script]] compact_density.tcl]

# PIN ACCESS AT THE WEST EDGE
# The position registers take enc_pos with a minimum input delay of zero against the mean
# clock arrival, and their gated clock arrives about 0.7 ns later at the fast corner, so each
# bit carries two or three hold delay cells. Legalized beside the pins, they filled the corner
# to 83%, and the first detailed route of commit d4e52b9 left 66 markers there (runs/20).
set west_pin_apron 20.0
set hold_cell_padding 1
