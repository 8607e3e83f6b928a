# Placed slack at the slow corner: the whole design, then the three paths that no later
# resizing can shorten (slip decision loop, pointer copies into the macros, read capture).
set report [open $::env(STAGE_DIR)/timing.rpt w]
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set slip_registers {}
foreach register [all_registers -cells] {
  if {[string match $slip_cells [get_full_name $register]]} { lappend slip_registers $register }
}
if {![llength $macros] || ![llength $slip_registers]} { error "no macros or slip registers found" }

set groups [dict create \
  slip_loop [list -from $slip_registers -to $slip_registers] \
  pointer_copies [list -to [get_pins -of_objects $macros -filter "name =~ addr* || name =~ csb*"]] \
  read_capture [list -through [get_pins -of_objects $macros -filter "name =~ dout1*"]]]

puts $report [format "wns_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $report [format "tns_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_ns %.3f" [sta::worst_slack -min -corner fast]]
dict for {name selection} $groups {
  set ends [find_timing_paths -path_delay max -corner slow {*}$selection -group_path_count 1]
  if {![llength $ends]} { error "no path in group $name" }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  puts $report [format "%s_slack_ns %.3f %s" $name $slack [expr {$slack >= $loop_margin ? "met" : "short"}]]
}
close $report
puts [read [open $::env(STAGE_DIR)/timing.rpt]]

sta::redirect_file_begin $::env(STAGE_DIR)/paths.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
dict for {name selection} $groups {
  puts "\n=== $name"
  report_checks -path_delay max -corner slow {*}$selection -fields {fanout cap slew}
}
report_tns
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
