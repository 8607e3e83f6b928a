# Antenna repair and the post-route repair stay in this session: a new session's detailed
# route on a routed database stopped on a register pin without access (DRT-1231) and on wires
# that it read back as diagonal (DRT-1010).
proc route_with_antennas {tag} {
  guide_round_macros $tag
  detailed_route -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 20 -verbose 1
  # The SRAM inputs state a gate area of their own (run-time LEF copies), at the end of wires
  # that cross a column of macros, so most violations are theirs. Each round costs a detailed
  # route of its own, nearly as long as the first. At a ratio margin of 10, each round left
  # about a tenth of the nets before it (719, 78, 4 in runs/33; 701, 51, 8, 5 in runs/37), so
  # the repair aims 30% under the limit.
  for {set round 1} {$round <= 6 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    guide_round_macros ${tag}_antenna$round
    detailed_route -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 20 -verbose 1
  }
}

# MACRO CROSSINGS IN THE GUIDES
# The incremental global routes after a repair run with -allow_congestion, and in a crowded
# strip they put new nets through a ring macro, whose obstructions cover every signal layer; the
# detailed router keeps to its guides and leaves shorts there (two hold-buffer nets over ring
# macro 8, 87 markers after the second detailed route of runs/36). Before each detailed route,
# a signal or clock net with a guide at least 5 um inside a macro that it does not connect to
# gets its wires removed and new guides on every signal layer: the box of its pins, 10 um wider
# on each side, joined with each crossed macro's box grown by macro_guide_margin um, less the
# box of every macro that the net does not connect to (macro_free_guides). A guide that took in
# the macro itself still left three nets across ring macro 8 after the first detailed route, 73
# of its 95 markers (runs/37). The margin of 30 um keeps the guides inside the channels beside a
# ring macro, which are 66 um wide or more. A net that still has the guides of an earlier call
# is left alone. Returns the number of nets guided anew.
proc guide_round_macros {tag} {
  global macro_guided
  set macro_guide_margin 30.0
  if {![info exists macro_guided]} { set macro_guided {} }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {5 * $dbu}]
  set die [$block getDieArea]
  set layers [lmap name $::signal_layers {[ord::get_db_tech] findLayer $name}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [list $inst [$inst getBBox]] }
  }
  if {![llength $macros]} { error "guide_round_macros: no macro in the block" }
  set listing [open $::env(STAGE_DIR)/macro_guides_$tag.txt w]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    if {[dict exists $macro_guided [$net getName]]} {
      set kept 1
      foreach guide $guides {
        set box [$guide getBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni [dict get $macro_guided [$net getName]]} { set kept 0 }
      }
      if {$kept} continue
    }
    set own {}
    foreach iterm [$net getITerms] { lappend own [[$iterm getInst] getName] }
    set crossed {}
    foreach guide $guides {
      if {[$guide getLayer] ni $layers} continue
      set box [$guide getBox]
      foreach entry $macros {
        lassign $entry inst mbox
        if {[$inst getName] in $own || [$inst getName] in [lmap c $crossed {lindex $c 0}]} continue
        if {min([$box xMax], [$mbox xMax] - $depth) > max([$box xMin], [$mbox xMin] + $depth) &&
            min([$box yMax], [$mbox yMax] - $depth) > max([$box yMin], [$mbox yMin] + $depth)} {
          lappend crossed [list [$inst getName] $mbox]
        }
      }
    }
    if {![llength $crossed]} continue
    set margin [expr {10 * $dbu}]
    set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [list [[$iterm getInst] getBBox] $margin] }
    foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend boxes [list [$bpin getBBox] $margin] } }
    foreach entry $crossed { lappend boxes [list [lindex $entry 1] [expr {round($macro_guide_margin * $dbu)}]] }
    foreach entry $boxes {
      lassign $entry box grow
      set x0 [expr {min($x0, [$box xMin] - $grow)}]
      set y0 [expr {min($y0, [$box yMin] - $grow)}]
      set x1 [expr {max($x1, [$box xMax] + $grow)}]
      set y1 [expr {max($y1, [$box yMax] + $grow)}]
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach guide $guides { odb::dbGuide_destroy $guide }
    set rects [macro_free_guides $net $x0 $y0 $x1 $y1]
    dict set macro_guided [$net getName] $rects
    puts $listing [format "%s crosses %s; guided in %.2f %.2f %.2f %.2f less the macros, %d boxes" [$net getName] \
      [join [lmap c $crossed {lindex $c 0}] ", "] [expr {max($x0, [$die xMin]) / double($dbu)}] \
      [expr {max($y0, [$die yMin]) / double($dbu)}] [expr {min($x1, [$die xMax]) / double($dbu)}] \
      [expr {min($y1, [$die yMax]) / double($dbu)}] [llength $rects]]
    incr count
  }
  close $listing
  puts "route: $count nets guided round macros before detailed route $tag"
  return $count
}

# Guides of NET on every signal layer: the box x0 y0 x1 y1 (database units), clipped to the die,
# less the box of every macro that the net does not connect to. The box is cut into a grid at
# the macros' edges; the free cells of each grid row are joined into one guide. Returns the
# guides' boxes as {xMin yMin xMax yMax} lists; none left is an error.
proc macro_free_guides {net x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  set own {}
  foreach iterm [$net getITerms] { lappend own [[$iterm getInst] getName] }
  set holes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] in $own} continue
    set m [$inst getBBox]
    if {[$m xMax] <= $x0 || [$m xMin] >= $x1 || [$m yMax] <= $y0 || [$m yMin] >= $y1} continue
    lappend holes [list [$m xMin] [$m yMin] [$m xMax] [$m yMax]]
  }
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    foreach x [list $hx0 $hx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
    foreach y [list $hy0 $hy1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    set start {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set free 0
      if {$i < [llength $xs] - 1} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        set free 1
        foreach hole $holes {
          lassign $hole hx0 hy0 hx1 hy1
          if {$xa >= $hx0 && $xb <= $hx1 && $ya >= $hy0 && $yb <= $hy1} { set free 0; break }
        }
      }
      if {$free && $start eq ""} { set start [lindex $xs $i] }
      if {!$free && $start ne ""} {
        lappend rects [list $start $ya [lindex $xs $i] $yb]
        set start {}
      }
    }
  }
  if {![llength $rects]} { error "macro_free_guides: no guide left for [$net getName]" }
  foreach name $::signal_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    foreach rect $rects {
      odb::dbGuide_create $net $layer $layer [odb::Rect guide_box {*}$rect] 0
    }
  }
  return $rects
}

# Extraction rewrites the wires that it reads and drops the router's patches (3,559 RECT shapes
# of a routed database became 411, and met3 broke its minimum area in 1,212 places), so it runs
# on a written copy in a session of its own.
proc extract_corners {{odb ""}} {
  if {$odb eq ""} {
    set odb $::env(STAGE_DIR)/extract.odb
    write_db $odb
  }
  exec env EXTRACT_ODB=$odb EXTRACT_DIR=$::env(STAGE_DIR) openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    $::env(FLOW_DIR)/extract.tcl > $::env(STAGE_DIR)/extract.log 2>@1
  read_corners
}

proc read_corners {} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/$corner.spef }
}

# Each signal and clock net's pins with their cells' masters, places and orientations: a net
# whose signature changes in a repair is routed again, and every other net keeps its wires.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Pins whose slew at the slow corner exceeds a limit, on the parasitics in the session, as
# {pin slew} pairs, worst first. Every instance pin counts: outputs and inputs, data and clock.
proc slow_slew_pins {limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} { lappend over [list $pin $slew] }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# POST-ROUTE SLEW REPAIR
# Nets with a pin over the limit on extracted parasitics get repeaters on their routed wires,
# every `spacing` um of path (flow/repeaters.py). In an earlier run, 17 pins read up to 0.831 ns
# at the slow corner against 0.75 after routing: a data net detoured 1 mm up the corridor
# between two macro columns on met2, and a clock trunk net 1.6 mm round the position macro,
# while their straight-line estimates met the limit with a 40% margin. The resizer's own
# repair places buffers on that straight line, which may lie over a macro.
# Clock nets get clock buffers and stay clock nets; the tree's later arrivals are left to the
# timing repair that follows. Returns the number of repeaters.
proc route_repeaters {limit spacing tag} {
  set block [ord::get_db_block]
  set nets {}
  set sta_net_objects {}
  foreach entry [slow_slew_pins $limit] {
    lassign $entry pin slew
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $nets $name]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getBTerms]]} {
      puts [format "route: %s at %.3f ns is on port net %s, left to the port's buffer" [get_full_name $pin] $slew $name]
      continue
    }
    dict set nets $name $db_net
    dict set sta_net_objects $name $net
    puts [format "route: %s at %.3f ns on net %s" [get_full_name $pin] $slew $name]
  }
  if {![dict size $nets]} { return 0 }
  set listing [open $::env(STAGE_DIR)/repeater_nets_$tag.txt w]
  dict for {name db_net} $nets { puts $listing [$db_net getName] }
  close $listing
  set odb $::env(STAGE_DIR)/repeaters_$tag.odb
  write_db $odb
  exec env REPEATER_ODB=$odb REPEATER_NETS=$::env(STAGE_DIR)/repeater_nets_$tag.txt \
    REPEATER_OUT=$::env(STAGE_DIR)/repeaters_$tag.txt REPEATER_SPACING=$spacing \
    openroad -python -no_splash -exit $::env(FLOW_DIR)/repeaters.py > $::env(STAGE_DIR)/repeaters_$tag.log 2>@1
  file delete $odb
  # STA names of every pin on the listed nets, by database instance and terminal
  set sta_names {}
  set sta_nets {}
  dict for {name db_net} $nets {
    dict set sta_nets [$db_net getName] $name
    foreach pin [get_pins -of_objects [dict get $sta_net_objects $name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict set sta_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_full_name $pin]
    }
  }
  set count 0
  set repeater_inputs {}
  set plan [open $::env(STAGE_DIR)/repeaters_$tag.txt]
  while {[gets $plan line] >= 0} {
    lassign [split $line \t] db_name index x y path loads
    set net_name [dict get $sta_nets $db_name]
    set clock [expr {[[dict get $nets $net_name] getSigType] eq "CLOCK"}]
    set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    set prefix "route_repeater_${tag}_$count"
    set load_pins {}
    foreach load [split $loads] {
      if {[string index $load 0] eq "@"} {
        lappend load_pins [dict get $repeater_inputs $db_name [string range $load 1 end]]
      } else {
        if {![dict exists $sta_names $load]} { error "route: repeater load $load of $db_name not found" }
        lappend load_pins [dict get $sta_names $load]
      }
    }
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $load_pins -location [list $x $y] \
      -buffer_name ${prefix} -net_name ${prefix}
    # insert_buffer may add a number to the names given, so the new cell is found from a load.
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $load_pins 0]]] -filter "direction==output"]
    set repeater [get_cells -of_objects $driver]
    if {[get_property $repeater ref_name] ne $cell} { error "route: no repeater drives [lindex $load_pins 0]" }
    if {$clock} { [sta::sta_to_db_net [get_nets -of_objects $driver]] setSigType CLOCK }
    set prefix [get_full_name $repeater]
    dict set repeater_inputs $db_name $index [get_full_name $repeater]/A
    puts [format "route: repeater %s (%s) at %.1f %.1f, %.0f um along %s, drives %d pins" $prefix $cell $x $y $path $net_name [llength $load_pins]]
    incr count
  }
  close $plan
  return $count
}

# POST-ROUTE DRIVER SIZING
# A net over the limit whose routed path is shorter than the repeater spacing gets no repeater,
# so its driver is sized instead: at a global-route slew margin of 20, 32 nets of 35 to 220 um
# stayed over 0.75 ns after three rounds, under nor2_1, nand2_1, xor2_1, o21ai_0 and hold delay
# cells (runs/32). Each driver steps up through the stronger cells of its function (same name
# but for the drive strength, none in dont_use) until every pin of the net reads under
# `target` on the parasitics in the session, which stay valid since the net keeps its pins.
# A hold delay cell has no stronger cell, so when `buffer` is 1 it gets a buf_4 beside it for
# all its loads. Only then: the buffered net keeps its old parasitics in the session and would
# read as over again. A driver still over at its strongest cell is left to the repeaters, since
# a buffer beside it would drive the same long wire. Clock nets and port nets are left to the
# repeaters and the port buffers. Returns {sized buffered}.
proc size_slew_drivers {limit target tag buffer} {
  global dont_use_cells
  set sized 0
  set buffered 0
  # Net names first: a sized cell's pins are made anew, so pin handles taken before go stale.
  set names {}
  foreach entry [slow_slew_pins $limit] {
    set name [get_full_name [get_nets -of_objects [lindex $entry 0]]]
    if {$name ni $names} { lappend names $name }
  }
  foreach name $names {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[llength [$db_net getBTerms]] || [$db_net getSigType] ne "SIGNAL"} continue
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set from [get_property $inst ref_name]
    set steps {}
    if {[regexp {^(.+)_([0-9]+)$} $from -> base strength]} {
      foreach cell [get_lib_cells */${base}_*] {
        set cell_name [get_name $cell]
        if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $cell_name -> s] || $s <= $strength} continue
        set barred 0
        foreach pattern $dont_use_cells { if {[string match $pattern $cell_name]} { set barred 1 } }
        if {!$barred && [lsearch -exact [lmap x $steps {lindex $x 1}] $cell_name] < 0} { lappend steps [list $s $cell_name] }
      }
    }
    set worst [net_worst_slew $net]
    set to $from
    foreach step [lsort -integer -index 0 $steps] {
      replace_cell [get_full_name $inst] [lindex $step 1]
      set to [lindex $step 1]
      set worst [net_worst_slew $net]
      if {$worst <= $target} break
    }
    if {$to ne $from} {
      incr sized
      puts [format "route: %s sized %s to %s on net %s, %.3f ns now" [get_full_name $inst] $from $to $name $worst]
    }
    if {$buffer && [string match *dly* $from] && $worst > $target} {
      set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {get_full_name $pin}]
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set prefix "route_driver_buf_${tag}_$buffered"
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $prefix -net_name ${prefix}_net
      incr buffered
      puts [format "route: buf_4 beside %s (%s) for the %d loads of net %s" [get_full_name $inst] $to [llength $loads] $name]
    }
  }
  return [list $sized $buffered]
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
