source [file join [file dirname [info script]] func.sdc]

# TEST PINS
# The flow leaves scan_en free, so that the shift paths are timed at the sample clock and get
# their hold repair. test_mode stays at 0: with it free, the reset pins would reach every
# flop through the synchronizer bypass within the 6 ns reset bound, and the repair would build
# a reset tree for a path that only the tester uses, at 50 ns. Sign-off times the shift mode
# with both pins held at 1.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$smp_outside 0.0 [get_ports scan_en]
