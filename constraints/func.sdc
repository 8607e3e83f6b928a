# CLOCKS
# The 78 MHz revision overrides this one value (12.82 ns).
set clk_smp_period 13.333
if {[info exists ::env(CLK_SMP_PERIOD)]} { set clk_smp_period $::env(CLK_SMP_PERIOD) }

create_clock -name clk_smp -period $clk_smp_period [get_ports clk_smp]
set_clock_uncertainty -setup 0.4 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name clk_reg -period 100.0 [get_ports clk_reg]
set_clock_uncertainty -setup 3.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 3.0 [get_clocks clk_reg]

# MODE
# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode off: resets go through their synchronizers and the macros are selected.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, which is used at every corner with 10% derate,
# so their figures are estimates.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SLEW
# The SRAMs' Liberty limit of 0.04 ns on address and mask pins is met by no cell at the slow
# corner, and their setup and hold tables do not depend on slew. Those pins are held to this
# design limit instead, which OpenSTA can only set on the whole design.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set smp_outside [at_mean_arrival clk_smp]
set reg_outside [at_mean_arrival clk_reg]

# ADC BUS
set_input_delay {*}$smp_outside -max 4.8 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {adc_data[*] adc_valid}]

# ENCODER WORD
set_input_delay {*}$smp_outside -max 6.0 [get_ports {enc_pos[*] enc_valid}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {enc_pos[*] enc_valid}]

# COLUMN SUMS
set_output_delay {*}$smp_outside -max 6.4 [get_ports {sum_data[*] sum_valid}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {sum_data[*] sum_valid}]

# REGISTER PORT
set_input_delay {*}$reg_outside -max 40.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 40.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Chains 0 to 7 are clocked by clk_smp and chain 8 by clk_reg. The shift budget is kept here
# too, because the last flop of each chain still drives its scan_out pin.
set_input_delay {*}$smp_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$smp_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$smp_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$smp_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$reg_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so they have
# no input delay. The bound keeps the assertion within half a sample period.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {rst_smp_n rst_reg_n}]
# Hold is not defined for an asynchronous input.
set_false_path -hold -from [get_ports {rst_smp_n rst_reg_n}]

# CROSSINGS BETWEEN CLK_SMP AND CLK_REG
# The request and acknowledge levels cross through two-flop synchronizers, and the address,
# write data and read data are held until their synchronized control arrives. The bound of
# 10 ns is shorter than two periods of either clock, so held data settles before it is used.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_reg] -to [get_clocks clk_smp]
# Hold is not defined between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_smp]
# The same bound applies in the other direction.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_smp] -to [get_clocks clk_reg]
# Hold is not defined between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_reg]
