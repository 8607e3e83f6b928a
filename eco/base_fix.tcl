source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(BASE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE_DIR)
set port_clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set_dont_use [concat $dont_use_cells sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*]

# TIMING ON THE ROUTE STAGE'S EXTRACTION
# The SPEF is read before the constraints, as in the route stage, so that the port budgets
# count from the same register.
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef }
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_sdc constraints/func_scan.sdc
read_sdc constraints/flow_hold.sdc
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_state {label} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack -max -corner slow]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::worst_slack -min -corner fast]
  set over [llength [slow_slew_pins 0.75]]
  puts [format "base_fix: %s: setup %.3f ns, hold %.3f ns, %d pins over 0.75 ns" $label $setup $hold $over]
}
report_state before
remove_fillers

set start {}
foreach inst [$block getInsts] { dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
set before [net_signatures]

# SLEW AND CAPACITANCE
# A net with a pin over the limit gets its driver one size up, or a buffer at the pin when
# the driver is a macro.
proc bigger {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> family drive]} { return "" }
  foreach size {2 4 8 12 16} {
    if {$size <= $drive} continue
    if {[[ord::get_db] findMaster ${family}_$size] ne "NULL"} { return ${family}_$size }
  }
  return ""
}
proc size_up_slews {} {
  set handled {}
  foreach entry [slow_slew_pins 0.70] {
    set pin [lindex $entry 0]
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {$name in $handled} continue
    lappend handled $name
    set db_net [sta::sta_to_db_net $net]
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
        puts "base_fix: buffer at [$inst getName]/[[$iterm getMTerm] getName] on $name"
      } elseif {[set larger [bigger $master]] ne ""} {
        replace_cell [$inst getName] $larger
        puts "base_fix: [$inst getName] $master to $larger on $name"
      } else {
        puts "base_fix: $name driven by [$inst getName] ($master) left as it is"
      }
    }
  }
}
size_up_slews
report_state "after slew, pass 1"
size_up_slews
report_state "after slew"

# CAPACITANCE AT MACRO OUTPUTS
# A macro output over its Liberty limit gets a buffer at the pin; ring macro 6's dout1 pins
# drove up to 40.84 fF against 27.56 fF (runs/21). The extraction of the old wire stays on
# the net in this session, so the figure is read again only after routing.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
set buffered 0
foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
    puts "base_fix: $name over its capacitance limit, left as it is"
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_full_name [get_nets -of_objects $pin]] -location [list $x $y] \
    -buffer_name macro_output_buffer_$buffered -net_name macro_output_$buffered
  puts "base_fix: buffer at $name"
  incr buffered
}

# PORT REGISTER CLOCK
# Sign-off read the clock of the sum_valid register 0.846 ns before the mean arrival of the
# port registers at the slow corner (at most 0.5, runs/21). Its clock net drives that register
# alone, and a delay cell in front of its clock pin moves it toward the mean.
set register [$block findInst {u_ring.sum_valid$_DFF_PN0_}]
if {$register eq "NULL"} { error "base_fix: sum_valid register not found" }
set clock_net [[$register findITerm CLK] getNet]
if {[llength [$clock_net getITerms]] != 2} { error "base_fix: the sum_valid register's clock net has other loads" }
set box [$register getBBox]
insert_buffer -buffer_cell $port_clock_delay_cell -net [$clock_net getName] -location [list [expr {[$box xMin] / double($dbu) - 5}] [expr {[$box yMin] / double($dbu)}]] \
  -buffer_name sum_valid_clock_delay -net_name sum_valid_clock_delayed
puts "base_fix: $port_clock_delay_cell in front of the sum_valid register's clock pin"
report_state "after port register clock"

# SETUP
# Sizing only: the resizer's rebuffering stopped on RSZ-0074 in the 78 MHz ECO.
# The resizer needs the global router in the session (it crashed in addDirtyNet without it).
global_route -start_incremental
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.05 -sequence "sizeup" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
unset_case_analysis [get_ports scan_en]
global_route -end_incremental -allow_congestion
report_state "after setup"

# LEGALIZATION
set still {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend still $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $still { $inst setPlacementStatus PLACED }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# NEW GUIDES FOR CHANGED NETS
# Each net whose pins changed loses its wires and gets the box of its pins, 10 um wider, as
# its guide on every signal layer (as in flow/reroute.tcl).
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set die [$block getDieArea]
  set margin [expr {10 * $dbu}]
  lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] - $margin)}]
    set y0 [expr {min($y0, [$box yMin] - $margin)}]
    set x1 [expr {max($x1, [$box xMax] + $margin)}]
    set y1 [expr {max($y1, [$box yMax] + $margin)}]
  }
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach layer $signal_layers {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] 0
  }
  incr changed
}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { incr touched }
}
puts "base_fix: $touched instances touched, $changed nets to route again"
write_db $stage/placed.odb

# DETAILED ROUTE
source eco/route_retry.tcl
puts "base_fix: [route_with_retries $stage] markers left"
