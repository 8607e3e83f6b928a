# Insertion delay and skew of each clock at the slow and fast corners, from the propagated
# tree. Macro clock pins count with the registers, since they hang on the same leaves.
sta::redirect_file_begin $::env(STAGE_DIR)/clocks.rpt
foreach corner {slow fast} {
  puts "=== corner $corner"
  report_clock_latency -clocks {clk_smp clk_reg} -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
  report_clock_skew -hold -scenes $corner -digits 3
}
sta::redirect_file_end
if {[file size $::env(STAGE_DIR)/clocks.rpt] == 0} { error "clock report is empty" }
