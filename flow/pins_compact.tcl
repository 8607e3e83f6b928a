set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set vertical_pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_vertical] getPitchX] / double($dbu)}]
set horizontal_pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer_horizontal] getPitchY] / double($dbu)}]

# LANDMARKS
set notch ""
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [$die xMax] && [[$blockage getBBox] yMin] == [$die yMin]} { set notch [$blockage getBBox] }
}
if {$notch eq ""} { error "no notch blockage in the south-east corner" }
set notch_x [expr {[$notch xMin] / double($dbu)}]
set macro_spans {}
set east_box ""
set level_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] <= [$core xMin] + round(($corridor + 1.0) * $dbu)} {
    lappend macro_spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {[regexp {gen_bank\[([0-9]+)\][./]} [string map {\\ {}} [$inst getName]] -> index]} {
    if {$index == 8} { set east_box $box }
    if {$index <= 2} { dict set level_boxes $index $box }
  }
}
if {$east_box eq "" || [dict size $level_boxes] != 3} { error "ring macros 0 to 2 and 8 not found" }
set macro_spans [lsort -real -index 0 $macro_spans]

proc bus_bits {port} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} { return [list $name] }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $port} { lappend bits [list $bit $name] }
  }
  if {![llength $bits]} { error "no port $port" }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}
proc place_row {names edge from to pitch} {
  set count [llength $names]
  set span [expr {($count - 1) * $pitch}]
  if {$span > $to - $from} { error "$count pins need $span um on the $edge edge, $from to $to offers [expr {$to - $from}]" }
  set start [expr {($from + $to - $span) / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $pitch}]
    switch $edge {
      south { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [expr {round($position / $::vertical_pitch) * $::vertical_pitch + $::vertical_pitch / 2}] 0] -pin_size {0.3 1.0} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $::pin_layer_vertical -location [list [expr {round($position / $::vertical_pitch) * $::vertical_pitch + $::vertical_pitch / 2}] $::die_top] -pin_size {0.3 1.0} -force_to_die_boundary }
      west { place_pin -pin_name $name -layer $::pin_layer_horizontal -location [list 0 [expr {round($position / $::horizontal_pitch) * $::horizontal_pitch + $::horizontal_pitch / 2}]] -pin_size {1.0 0.3} -force_to_die_boundary }
    }
    incr index
  }
}

# ADC BUS
# South edge of the west arm in lane order, with the valid bit in the middle of the bus.
set adc [bus_bits adc_data]
set adc [concat [lrange $adc 0 127] adc_valid [lrange $adc 128 end]]
set south_pitch [expr {floor(($notch_x - 40 - [$core xMin] / double($dbu) - $edge_pin_margin) / [llength $adc] / $vertical_pitch) * $vertical_pitch}]
place_row $adc south [expr {[$core xMin] / double($dbu) + $edge_pin_margin}] [expr {$notch_x - 40}] $south_pitch

# COLUMN SUMS
# North edge over the last ring macro, column by column.
set sums [concat [bus_bits sum_data] sum_valid]
set east_left [expr {[$east_box xMin] / double($dbu)}]
set east_right [expr {[$east_box xMax] / double($dbu)}]
place_row $sums north $east_left $east_right [expr {$pin_tracks * $vertical_pitch}]

# WEST EDGE
# Free stretches lie beside no macro or halo.
set free_west {}
set from [expr {$core_bottom + $edge_pin_margin}]
foreach span $macro_spans {
  lassign $span bottom top
  if {$bottom - $macro_halo > $from} { lappend free_west [list $from [expr {$bottom - $macro_halo}]] }
  set from [expr {$top + $macro_halo}]
}
if {$core_top - $edge_pin_margin > $from} { lappend free_west [list $from [expr {$core_top - $edge_pin_margin}]] }
lassign [lindex $free_west 0] low high
set stretch [dict create \
  below_position [list $low [expr {$high - $edge_pin_margin}]] \
  lower_channel [list [expr {[[dict get $level_boxes 0] yMax] / double($dbu) + $macro_halo + $edge_pin_margin}] [expr {[[dict get $level_boxes 1] yMin] / double($dbu) - $macro_halo - $edge_pin_margin}]]]
set west_pitch [expr {$west_pin_tracks * $horizontal_pitch}]
set taken {}
dict for {group ports} $west_pin_groups {
  set names {}
  foreach port $ports { lappend names {*}[bus_bits $port] }
  lassign [dict get $stretch $group] low high
  place_row $names west $low $high $west_pitch
  set used [expr {([llength $names] - 1) * $west_pitch / 2.0 + 6}]
  lappend taken [list [expr {($low + $high) / 2.0 - $used}] [expr {($low + $high) / 2.0 + $used}]]

  # APRON
  # A placement blockage west_pin_apron deep keeps cells from standing in front of the group's
  # pins. It leaves out the columns of tap cells that it crosses, since a fixed cell inside a
  # blockage fails the placement check.
  if {$west_pin_apron > 0} {
    set bottom [expr {round((($low + $high) / 2.0 - $used) * $dbu)}]
    set top [expr {round((($low + $high) / 2.0 + $used) * $dbu)}]
    set apron_right [expr {[$core xMin] + round($west_pin_apron * $dbu)}]
    set taps {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match "*tapvpwrvgnd*" [[$inst getMaster] getName]] && [$box xMin] < $apron_right && [$box yMax] > $bottom && [$box yMin] < $top} {
        lappend taps [list [$box xMin] [$box xMax]]
      }
    }
    set from [$core xMin]
    foreach tap [lsort -unique -integer -index 0 $taps] {
      lassign $tap tap_left tap_right
      if {$tap_left > $from} { create_blockage -region [list [expr {$from / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$tap_left / double($dbu)}] [expr {$top / double($dbu)}]] }
      set from [expr {max($from, $tap_right)}]
    }
    create_blockage -region [list [expr {$from / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$apron_right / double($dbu)}] [expr {$top / double($dbu)}]]
  }
}

# SCAN PINS
# The pins of chain k on clk_smp aim at the middle of the k-th eighth of the core's height, and
# go to the free stretch nearest it that no group holds. The clk_reg chain's pins aim at the
# channel between the first two macro levels. The stitching cuts its bands by flop count
# (flow/stitch.tcl), so a chain's band and its pins' eighth need not match.
proc is_free {y} {
  set inside 0
  foreach span $::free_west { lassign $span low high; if {$y >= $low + 2 && $y <= $high - 2} { set inside 1 } }
  foreach span $::taken { lassign $span low high; if {$y >= $low - 2 && $y <= $high + 2} { return 0 } }
  return $inside
}
proc nearest_free {target} {
  for {set step 0} {$step < 4000} {incr step} {
    foreach y [list [expr {$target + $step}] [expr {$target - $step}]] {
      if {[is_free $y]} { return $y }
    }
  }
  error "no free place on the west edge near $target"
}
set band_height [expr {($core_top - $core_bottom) / 8}]
set pairs {}
for {set chain 0} {$chain < 8} {incr chain} { lappend pairs $chain [expr {$core_bottom + ($chain + 0.5) * $band_height}] }
lassign [dict get $stretch lower_channel] low high
lappend pairs 8 [expr {($low + $high) / 2.0}]
foreach {chain target} $pairs {
  set middle [nearest_free $target]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] west [expr {$middle - $west_pitch}] [expr {$middle + $west_pitch}] $west_pitch
  lappend taken [list [expr {$middle - $west_pitch}] [expr {$middle + $west_pitch}]]
}
