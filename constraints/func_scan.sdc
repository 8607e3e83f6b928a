# FUNCTIONAL-MODE SCAN INPUTS
# Read after func.sdc, in functional mode only. With scan_en held low, every scan flop takes
# its D input and ignores SCD, and each scan_in port reaches nothing but the SCD pin of its
# chain's first flop, through buffers: `make scan-inputs` proves both on the final netlist. The
# setup paths from the scan inputs are therefore false in this mode. Their hold checks stay,
# and the shift mode times them in full, at its 50 ns period. The flow reads this file too
# from the clock tree on, after its own constraints.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
