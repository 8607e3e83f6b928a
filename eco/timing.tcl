# One mode at one corner, read as sign-off reads it: that corner's Liberty alone, its SPEF before
# and after the constraints, clocks propagated, on-chip variation.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set views {slow ss_100C_1v60 fast ff_n40C_1v95 typ tt_025C_1v80}
set sdc_files {
  func {constraints/func.sdc constraints/func_scan.sdc}
  shift {constraints/shift.sdc}
}

# LIBERTY AND LAYOUT
# The SRAMs have only the typical view, which both run-time copies hold.
suppress_message STA 1212
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $views $corner].lib
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(TIMING_ODB)
set spef $::env(TIMING_DIR)/$corner.spef
read_spef $spef

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach file [dict get $sdc_files $mode] { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# FIGURES
# Slack, the pins over their slew and capacitance limits, and in functional mode the port
# register farthest from the sample clock's mean arrival (eco/port_registers.tcl).
set skew 0.0
set skew_register -
if {$mode eq "func"} {
  source eco/port_registers.tcl
  dict for {register corners} [port_register_offsets clk_smp] {
    set offset [lindex [dict values $corners] 0]
    if {abs($offset) > abs($skew)} { set skew $offset; set skew_register $register }
  }
}
# Capacitance counts the pins within 3% of their limit (eco/electrical.tcl), as the repair
# does, since sign-off's extraction read a pin 0.02 fF over that this one read as met.
source eco/electrical.tcl
set cap_pins [llength [near_cap_limit 0.03]]
set out [open $::env(TIMING_DIR)/timing_${mode}_$corner.txt w]
puts $out [format "%s %s setup %.4f %.4f hold %.4f %.4f slew %d cap %d skew %.4f %s" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] $cap_pins $skew $skew_register]
close $out
report_check_types -max_slew -max_capacitance -violators > $::env(TIMING_DIR)/electrical_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $::env(TIMING_DIR)/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $::env(TIMING_DIR)/hold_${mode}_$corner.rpt
