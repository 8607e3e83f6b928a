source [file join [file dirname [info script]] func.sdc]

# TEST PINS
# The flow leaves scan_en and test_mode free, so that the shift paths are timed at the sample
# clock and get their hold repair. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$smp_outside 0.0 [get_ports {scan_en test_mode}]
