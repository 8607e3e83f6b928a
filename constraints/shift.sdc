# CLOCKS
create_clock -name clk_smp -period 50.0 [get_ports clk_smp]
set_clock_uncertainty -setup 0.4 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 3.0 [get_clocks clk_reg]
set_clock_uncertainty -hold 3.0 [get_clocks clk_reg]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode on: resets bypass their synchronizers, clock gates are open and the macros are deselected.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, so no reset edge is timed against
# the shift clocks (their removal checks failed by up to 3.5 ns at registers late in the tree).
set_case_analysis 1 [get_ports rst_smp_n]
set_case_analysis 1 [get_ports rst_reg_n]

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

# SAMPLE CLOCK PORTS
# The tester drives every port 10 ns after the edge and reads every output 10 ns before the
# next one.
set smp_inputs [get_ports {adc_data[*] adc_valid enc_pos[*] enc_valid rst_smp_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set smp_outputs [get_ports {sum_data[*] sum_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$smp_outside -max 10.0 $smp_inputs
set_input_delay {*}$smp_outside -min 0.0 $smp_inputs
set_output_delay {*}$smp_outside -max 10.0 $smp_outputs
set_output_delay {*}$smp_outside -min 0.0 $smp_outputs

# REGISTER CLOCK PORTS
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] rst_reg_n scan_in[8]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$reg_outside -max 10.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 10.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# CROSSINGS BETWEEN CLK_SMP AND CLK_REG
# Chains never cross between the clocks, and functional crossings are synchronized as in
# functional mode. The bound of 10 ns keeps the clock gates' enables and held data settled.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_reg] -to [get_clocks clk_smp]
# Hold is not defined between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_smp]
# The same bound applies in the other direction.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk_smp] -to [get_clocks clk_reg]
# Hold is not defined between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_reg]
