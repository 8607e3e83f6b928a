# Electrical and clock-arrival repairs (eco/repair.tcl, with ECO_ELECTRICAL=1), on the round's
# extraction. Each returns the number of cells it added or resized. The clock-arrival repairs add
# clock delay cells and run only with ECO_CLOCK_CELLS=1, in the base's close stage: the 78 MHz
# revision's clock tree is frozen.
source eco/port_registers.tcl

set port_clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set macro_output_buffer_cell sky130_fd_sc_hd__buf_4
# A wide repeater next to a macro pin gives up half its width for the pin's buffer.
set smaller_repeater {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_6}

# The pin of a full instance/terminal name as the timer reports it (bus brackets escaped).
proc pin_named {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "pin $name not found" }
  return $pin
}

# Where a new cell next to a macro pin should be legalized from: just outside the macro's
# halo, level with the pin.
proc beside_macro_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set out 18.0
  if {[$pin yMax] >= [$macro yMax] - $dbu} {
    set y [expr {[$macro yMax] / double($dbu) + $out}]
  } elseif {[$pin yMin] <= [$macro yMin] + $dbu} {
    set y [expr {[$macro yMin] / double($dbu) - $out}]
  } elseif {[$pin xMax] >= [$macro xMax] - $dbu} {
    set x [expr {[$macro xMax] / double($dbu) + $out}]
  } else {
    set x [expr {[$macro xMin] / double($dbu) - $out}]
  }
  return [list $x $y]
}

# PORT REGISTER CLOCKS
# A register on a port path whose clock arrives more than `limit` ns before the mean of the
# sample clock's registers at the slow corner gets a delay cell in front of its clock pin. In
# the first sign-off of the sized outline, the sum_valid register arrived 0.846 ns early
# against a limit of 0.5 (runs/21): its clock net drives it alone from a short branch.
proc align_port_clocks {limit} {
  set added 0
  dict for {register corners} [port_register_offsets clk_smp] {
    if {![dict exists $corners slow]} { error "align_port_clocks: no slow-corner arrival for $register" }
    set offset [dict get $corners slow]
    if {$offset >= -$limit} continue
    set pin $::port_register_clock_pin($register)
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::port_clock_delay_cell -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu) - 5}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name port_clock_delay_$added -net_name port_clock_delayed_$added
    puts [format "eco: %s in front of %s, whose clock arrives %.3f ns from the mean at the slow corner" $::port_clock_delay_cell $register $offset]
    incr added
  }
  return $added
}

# MACRO OUTPUTS OVER THEIR CAPACITANCE LIMIT
# Ring macro 6's dout1 pins drove up to 40.84 fF against their 27.56 fF limit (runs/21): their
# first loads sat up to 130 um along a channel whose rows beside the pins were full (a buffer
# legalized from the pin landed 130 um away, in a first try of this stage on that run's
# database). The widest repeater in the first rows beside the pin, whose output slew leaves
# room, goes one size down, and a buffer takes its freed sites, so that the long wire hangs on
# the buffer.
proc room_beside {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 40.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::smaller_repeater $master] || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
    set box [$inst getBBox]
    if {abs([$box yMin] / double($dbu) - $y) > 8.0} continue
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x)}]
    if {$distance >= $best_distance} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} continue
    set slew [get_property [get_pins -quiet "[$inst getName]/X"] slew_max]
    if {$slew eq "" || $slew > 0.35} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} { return "" }
  set master [[$best getMaster] getName]
  set smaller [dict get $::smaller_repeater $master]
  replace_cell [$best getName] $smaller
  set box [$best getBBox]
  puts [format "eco: %s %s to %s for room beside a macro pin, %.1f um from it" [$best getName] $master $smaller $best_distance]
  return [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
# Pins over their capacitance limit, and macro pins within `fraction` of it, worst first, as
# {pin limit capacitance} in pF. A close-stage result that this stage read as met had ring
# macro 5's dout1[5] at 27.58 fF against 27.56 in sign-off (runs/23), so the stage holds the
# macro pins 3% under the limit.
proc near_cap_limit {fraction} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_count 500 -digits 6
  set text [sta::redirect_string_end]
  set near {}
  foreach {match name limit cap} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+ \((?:MET|VIOLATED)\)} $text] {
    if {$limit <= 0 || $cap <= (1.0 - $fraction) * $limit} continue
    set macro [[[sta::sta_to_db_pin [pin_named $name]] getInst] getMaster]
    if {$cap > $limit || [$macro isBlock]} { lappend near [list $name $limit $cap] }
  }
  return $near
}
proc buffer_macro_outputs {} {
  set added 0
  set resized 0
  foreach entry [near_cap_limit 0.03] {
    set name [lindex $entry 0]
    set pin [pin_named $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    set location [beside_macro_pin $iterm]
    set room [room_beside {*}$location]
    if {$room ne ""} {
      set location $room
      incr resized
    }
    insert_buffer -buffer_cell $::macro_output_buffer_cell -net [get_full_name [get_nets -of_objects $pin]] \
      -location $location -buffer_name macro_output_buffer_$added -net_name macro_output_$added
    puts "eco: $::macro_output_buffer_cell at $name, placed from [format {%.1f %.1f} {*}$location]"
    incr added
  }
  # The buffers are legalized before any other change, so that no resized cell takes the
  # room made for them; in a first try, two of six were pushed 110 um away by the cells that
  # the slew and setup repairs sized up.
  if {$added} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
      if {[string match "macro_output_buffer*" [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    # They stay FIRM until the round's last legalization is done (eco/repair.tcl).
    foreach inst [$block getInsts] {
      if {![string match "macro_output_buffer*" [$inst getName]]} continue
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      set driver [[lindex [lsearch -all -inline -not [lmap iterm [[[$inst findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}] 0] getBBox]
      puts [format "eco: %s legalized %.1f um from its macro pin" [$inst getName] \
        [expr {(abs([$box xMin] - [$driver xMin]) + abs([$box yMin] - [$driver yMin])) / double([$block getDbUnitsPerMicron])}]]
    }
  }
  return [list $added $resized]
}

# SLEW
# The driver of each net with a pin over `limit` ns at the slow corner is sized up within its
# family, to the smallest drive that is at least slew / 0.6 times its own, or the largest.
# Slew scales about inversely with drive on these nets, so one round takes the pin to about
# 0.6 ns. Macro drivers are left to buffer_macro_outputs, and clock cells to the tree.
proc bigger {master factor} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> family drive]} { return "" }
  set chosen ""
  foreach size {2 4 6 8 12 16} {
    if {$size <= $drive || [[ord::get_db] findMaster ${family}_$size] eq "NULL"} continue
    set chosen ${family}_$size
    if {$size >= $factor * $drive} break
  }
  return $chosen
}
proc size_up_slews {limit} {
  set handled {}
  set resized 0
  foreach entry [slow_slew_pins $limit] {
    lassign $entry pin slew
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $handled $name]} continue
    dict set handled $name 1
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    foreach iterm [$db_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set larger [bigger $master [expr {$slew / 0.6}]]
      if {$larger eq ""} {
        puts "eco: $name driven by [$inst getName] ($master), which has no larger size"
        continue
      }
      replace_cell [$inst getName] $larger
      puts [format "eco: %s %s to %s on %s (%.3f ns)" [$inst getName] $master $larger $name $slew]
      incr resized
    }
  }
  return $resized
}

# USEFUL SKEW
# A register whose worst setup slack at the slow corner is under `target` ns gets clock delay
# cells in front of its clock pin, when it is not on a port path (the port budgets count from
# the mean arrival), the paths that it launches keep `room` ns after the delay, and its hold
# slack keeps 0.1 ns at both corners. In the sized outline's first sign-off,
# the slip loop's gap_e1 register missed setup by 0.020 ns at 13.333 ns and by 0.533 ns at
# 12.82 ns: its clock arrived 0.94 ns before that of the position register that starts the
# loop, whose branch the tree delays for the encoder port's budget, while the paths that
# gap_e1 launches had 2.43 ns to spare at 12.82 ns (runs/21). The 78 MHz revision keeps the
# base's clock tree, so the base leaves `target` ns at such a register for the shorter period.
# delay_per_cell is the slow-corner delay of one cell (flow/flow.mk).
proc skew_setup_endpoints {target room delay_per_cell} {
  set ports {}
  foreach register [port_register_names] { dict set ports $register 1 }
  set added 0
  # The paths are read out first: a later search frees the path objects of an earlier one.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 50 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    set register [get_full_name $cell]
    set clock_pin ""
    foreach cell_pin [get_pins -of_objects $cell] { if {[get_property $cell_pin lib_pin_name] eq "CLK"} { set clock_pin $cell_pin } }
    if {$clock_pin eq "" || [dict exists $ports $register]} {
      puts [format "eco: setup %.3f ns at %s, not a register off the port paths; left to the repair" $slack [get_full_name $pin]]
      continue
    }
    set launched [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    set launch_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e3}]
    set cells [expr {int(ceil(($target - $slack) / $delay_per_cell))}]
    set allowed [expr {int(floor(($launch_slack - $room) / $delay_per_cell))}]
    # Hold at each corner keeps 0.1 ns; the cell's fast-corner delay is 0.4 of the slow one
    # (0.27 to 0.36 ns against 0.67 to 0.91 in the kit's tables at the same load and slew).
    set hold_slack 1e3
    foreach {scene scale} {slow 1.0 fast 0.4} {
      set held [find_timing_paths -to $pin -path_delay min -group_path_count 1 -scenes $scene]
      if {![llength $held]} continue
      set corner_slack [get_property [lindex $held 0] slack]
      set hold_slack [expr {min($hold_slack, $corner_slack)}]
      set allowed [expr {min($allowed, int(floor(($corner_slack - 0.1) / ($scale * $delay_per_cell))))}]
    }
    if {$allowed < $cells} {
      puts [format "eco: setup %.3f ns at %s; %d clock delay cells wanted, %d allowed by launch slack %.3f ns and hold slack %.3f ns" \
        $slack [get_full_name $pin] $cells $allowed $launch_slack $hold_slack]
      set cells $allowed
    }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set n 0} {$n < $cells} {incr n} {
      insert_buffer -buffer_cell $::port_clock_delay_cell -load_pins $clock_pin \
        -location [list [expr {[$box xMin] / double($dbu) - 5 * ($n + 1)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name skew_delay_$added -net_name skew_delayed_$added
      incr added
    }
    if {$cells > 0} {
      puts [format "eco: %d %s in front of %s (setup %.3f ns, launch slack %.3f ns, hold slack %.3f ns)" \
        $cells $::port_clock_delay_cell $register $slack $launch_slack $hold_slack]
    }
  }
  return $added
}
