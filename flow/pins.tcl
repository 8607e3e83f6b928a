set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# LANDMARKS
set notch ""
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [$die xMax] && [[$blockage getBBox] yMin] == [$die yMin]} { set notch [$blockage getBBox] }
}
if {$notch eq ""} { error "no notch blockage in the south-east corner" }
set notch_x [expr {[$notch xMin] / double($dbu)}]
set east_x $die_right
set position_box ""
set ring_zero_box ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $position_master} { set position_box $box }
  if {[regexp {gen_bank\[([0-9]+)\][./]} [string map {\\ {}} [$inst getName]] -> index]} {
    if {$index == 0} { set ring_zero_box $box }
    if {$index >= 6} { set east_x [expr {min($east_x, [$box xMin] / double($dbu))}] }
  }
}
if {$position_box eq "" || $ring_zero_box eq ""} { error "position macro or ring macro 0 not found" }
set position_bottom [expr {[$position_box yMin] / double($dbu)}]
set position_top [expr {[$position_box yMax] / double($dbu)}]
set slip_top [expr {[$ring_zero_box yMin] / double($dbu)}]

# PIN REGIONS
# Pins keep off the east edge and the notch.
set pin_excludes [list -exclude right:* -exclude [format "bottom:%.2f-%.2f" [expr {$notch_x - 20}] $die_right]]
proc edge_region {edge from to} { return [format "%s:%.2f-%.2f" $edge $from $to] }
set_io_pin_constraint -pin_names [get_ports {adc_data[*] adc_valid}] -region [edge_region bottom 20 [expr {$notch_x - 40}]]
set_io_pin_constraint -pin_names [get_ports {sum_data[*] sum_valid}] -region [edge_region top $east_x [expr {$die_right - 20}]]
set_io_pin_constraint -pin_names [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] \
  -region [edge_region left [expr {$core_bottom + 40}] [expr {$position_bottom - 20}]]
# No pin stands beside the position macro or the west ring column: the corridor between them and
# the edge is kept for the macros' own side pins.
set_io_pin_constraint -pin_names [get_ports {enc_pos[*] enc_valid clk_smp clk_reg rst_smp_n rst_reg_n scan_en test_mode}] \
  -region [edge_region left [expr {$position_top + 20}] [expr {$slip_top - 20}]]

# SCAN PINS
# Chains on clk_smp run in horizontal bands, out east along the lower half and back west along
# the upper half, so both ends of chain k sit on the west edge in band k. The clk_reg chain
# starts and ends by the register port.
set band_height [expr {([$core yMax] - [$core yMin]) / double($dbu) / 8}]
set track [expr {[[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitchY] / double($dbu)}]
proc west_pin {name y} {
  set y [expr {round($y / $::track) * $::track + $::track / 2}]
  place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
}
# Each pair goes to the free stretch of the west edge nearest its band: below the position
# macro, between it and ring macro 0, or in a channel of the west ring column.
set free_west {}
set macro_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= [$core xMin] + round(($edge_corridor + 1.0) * $dbu)} { lappend macro_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] }
}
set from [expr {$core_bottom + 20}]
foreach span [lsort -real -index 0 $macro_spans] {
  lassign $span bottom top
  if {$bottom - 20 > $from + 20} { lappend free_west [list $from [expr {$bottom - 20}]] }
  set from [expr {$top + 20}]
}
set core_top [expr {[$core yMax] / double($dbu)}]
if {$core_top - 20 > $from + 20} { lappend free_west [list $from [expr {$core_top - 20}]] }
proc nearest_free {y} {
  set best ""
  foreach span $::free_west {
    lassign $span low high
    set candidate [expr {max($low + 10, min($high - 10, $y))}]
    if {$best eq "" || abs($candidate - $y) < abs($best - $y)} { set best $candidate }
  }
  return $best
}
set taken {}
for {set chain 0} {$chain < 8} {incr chain} {
  set target [expr {$core_bottom + ($chain + 0.5) * $band_height + 30}]
  set middle [nearest_free $target]
  # Pairs that fall on the same place are set 12 um apart, alternately above and below.
  for {set try 1} {[lsearch -exact $taken $middle] >= 0} {incr try} {
    if {$try > 40} { error "no free place on the west edge for scan chain $chain" }
    set middle [nearest_free [expr {[nearest_free $target] + 12 * (($try + 1) / 2) * ($try % 2 ? 1 : -1)}]]
  }
  lappend taken $middle
  west_pin "scan_in\[$chain\]" [expr {$middle - 3}]
  west_pin "scan_out\[$chain\]" [expr {$middle + 3}]
}
set middle [expr {($core_bottom + $position_bottom) / 2.0 + 50}]
west_pin "scan_in\[8\]" [expr {$middle - 3}]
west_pin "scan_out\[8\]" [expr {$middle + 3}]
