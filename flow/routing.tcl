source $::env(FLOW_DIR)/macro_guides.tcl

# A detailed route of an ECO round's database and its antenna rounds, in one session
# (eco/route.tcl). The route stage runs each of its detailed routes in a session of its own
# (flow/route.tcl).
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

# PINS WITHOUT ACCESS
# A detailed route of a routed database in a new session can stop on a pin without an access
# point (DRT-1231), on a net that no repair touched. The wires of each listed pin's net and of
# the signal nets on the cells within 5 um of it are removed, so that the route runs again from
# their global routes. Clock nets nearby keep theirs, since the tree is built. Pins are given as
# instance/terminal. Returns the number of nets cleared.
proc clear_pin_neighbourhoods {pins} {
  set block [ord::get_db_block]
  set cleared 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} { error "route: instance of $pin not found" }
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    set box [$inst getBBox]
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
  }
  if {[llength $pins]} { puts "route: wires of $cleared nets cleared near [llength $pins] pins without access" }
  return $cleared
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
