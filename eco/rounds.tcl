# Timing ECO rounds on a routed database. Each round is timed as sign-off times it, repaired on
# that round's extraction (eco/repair.tcl) and routed again where it changed (eco/route.tcl).
# Used by the base's close stage at 13.333 ns and by the 78 MHz revision at 12.82 ns.
#   BASE_ODB           the routed database the rounds start from
#   ECO_ROUNDS         at most this many repair rounds
#   ECO_SETUP_MARGIN   setup slack that ends the rounds
#   ECO_ELECTRICAL     1: slew and capacitance must be met too, and port registers within
#                      ECO_PORT_SKEW_NS of the mean arrival; drivers are sized for slew and macro
#                      outputs buffered, and rounds rank by the pins over their limits first
#   ECO_CLOCK_CELLS    with ECO_ELECTRICAL, 1: the repair may add clock delay cells (port registers,
#                      useful skew); 0: the clock tree is frozen (the 78 MHz revision)
#   ECO_SKEW_TARGET    with ECO_CLOCK_CELLS, setup slack that a register off the port paths is given
#                      by clock delay cells of ECO_SKEW_CELL_DELAY ns each, where its other paths allow
#   ECO_TOUCH_LIMIT    fraction of the cells that all rounds may touch; 0 for no limit
#   ECO_REQUIRE_MET    1: unmet timing at the end stops the stage; 0: it is reported and the
#                      database is written for sign-off to judge
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set stage $::env(STAGE_DIR)
set max_rounds $::env(ECO_ROUNDS)
set setup_target $::env(ECO_SETUP_MARGIN)
set threads $::env(NUM_THREADS)
set electrical $::env(ECO_ELECTRICAL)
set skew_limit $::env(ECO_PORT_SKEW_NS)
set touch_fraction $::env(ECO_TOUCH_LIMIT)
set require_met $::env(ECO_REQUIRE_MET)

# BASE STATE
# Every instance of the starting database with its master and place. Taps and fill are not
# counted against the touch limit.
set logic_cells 0
set listing [open $stage/base_state.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "*__fill*" $master]} continue
  puts $listing [list [$inst getName] $master {*}[$inst getLocation]]
  if {![string match "*tapvpwrvgnd*" $master] && ![string match "*decap*" $master]} { incr logic_cells }
}
close $listing
if {$touch_fraction > 0} {
  set touch_limit [expr {int($touch_fraction * $logic_cells)}]
  puts "eco: $logic_cells cells without taps and fill, at most $touch_limit may change"
} else {
  set touch_limit [expr {2 * $logic_cells}]
  puts "eco: $logic_cells cells without taps and fill, no limit on the cells touched"
}

# Each step runs in an OpenROAD session of its own; a failed session or an error in its log
# stops the stage, except where the caller reads the log itself.
proc session {script log args} {
  set failed [catch {
    exec env {*}$args openroad -no_init -no_splash -exit -threads $::threads $script > $log 2>@1
  }]
  set handle [open $log]
  set text [read $handle]
  close $handle
  return [expr {$failed || [regexp -line {^\[ERROR} $text]}]
}

# SIGN-OFF TIMING
# The round's layout is extracted as sign-off extracts it (flow/extract.tcl), and each mode is
# timed at each corner in a session of its own, as sign-off times it (eco/timing.tcl). Returns
# the worst setup slack, the worst mode and corner's total, the worst hold slack, the most pins
# over their slew and over their capacitance limits in one mode and corner, and the port register
# offset from the mean clock arrival that is largest in size (functional mode).
proc signoff_timing {odb dir} {
  if {[session $::env(FLOW_DIR)/extract.tcl $dir/extract.log EXTRACT_ODB=$odb EXTRACT_DIR=$dir EXTRACT_TYPICAL=1]} {
    error "eco: extraction of $odb failed, see $dir/extract.log"
  }
  set jobs {}
  foreach mode {func shift} { foreach corner {slow fast typ} { lappend jobs "$mode $corner" } }
  if {[catch {
    exec env TIMING_ODB=$odb TIMING_DIR=$dir xargs -P $::threads -L 1 sh -c \
      {TIMING_MODE=$0 TIMING_CORNER=$1 openroad -no_init -no_splash -exit -threads 1 eco/timing.tcl > "$TIMING_DIR/timing_$0_$1.log" 2>&1} \
      << [join $jobs \n]
  } message]} { error "eco: sign-off timing of $odb failed ($message), see $dir/timing_*.log" }
  set setup {}
  set totals {}
  set hold {}
  set slews {}
  set caps {}
  set skew 0.0
  set table [open $dir/timing.txt w]
  foreach job $jobs {
    lassign $job mode corner
    set handle [open $dir/timing_${mode}_$corner.log]
    set log [read $handle]
    close $handle
    if {[regexp -line {^\[ERROR|^\[WARNING STA-[0-9]+\].* not found} $log problem]} {
      error "eco: $problem in $dir/timing_${mode}_$corner.log"
    }
    set handle [open $dir/timing_${mode}_$corner.txt]
    set line [gets $handle]
    close $handle
    if {![regexp {^\S+ \S+ setup (\S+) (\S+) hold (\S+) (\S+) slew (\d+) cap (\d+) skew (\S+) \S+$} $line -> wns tns hold_wns hold_tns slew cap offset]} {
      error "eco: cannot read $dir/timing_${mode}_$corner.txt"
    }
    puts $table $line
    lappend setup $wns
    lappend totals $tns
    lappend hold $hold_wns
    lappend slews $slew
    lappend caps $cap
    if {abs($offset) > abs($skew)} { set skew $offset }
  }
  close $table
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::min {*}$hold] \
    [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$caps] $skew]
}

# DRT-1231 names each pin without an access point; those pins' neighbourhoods are cleared and
# the route is run again from the placed database (eco/route.tcl). A pin found in one round is
# cleared from the start in the later ones.
set blocked_pins {}
proc route_round {dir} {
  set clear [open $dir/clear_pins.txt w]
  foreach pin $::blocked_pins { puts $clear $pin }
  close $clear
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $dir/route_$attempt.log
    set failed [session eco/route.tcl $log STAGE_DIR=$dir PLACED_ODB=$dir/placed.odb ROUTED_ODB=$dir/routed.odb \
      ECO_BASE_STATE=$::stage/base_state.txt]
    if {!$failed} { return [expr {$attempt - 1}] }
    set handle [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins]} { error "eco: detailed route failed, see $log" }
    set clear [open $dir/clear_pins.txt a]
    foreach {match pin} $pins {
      puts $clear $pin
      lappend ::blocked_pins $pin
      puts "eco: DRT-1231 on $pin in attempt $attempt"
    }
    close $clear
  }
  error "eco: detailed route still stops on DRT-1231 after [expr {$attempt - 1}] attempts, see $dir"
}

set record [open $stage/rounds.rpt w]
puts $record "round setup_wns_ns setup_tns_ns hold_wns_ns slew_pins cap_pins port_skew_ns touched_round touched_total action"
set odb $::env(BASE_ODB)
set touched_round 0
set touched_total 0
set action "routed base, unchanged"
# The stage keeps the best round, not the last: a round can make things worse (the clean-checkout
# run's fourth close round went from 4 to 18 slew pins, runs/23). Rounds rank by met first, then
# by the pins and ports over their limits, then by setup slack.
set best {}
set best_odb $odb
set best_round 0
proc round_rank {setup hold slew cap skew met} {
  set misses [expr {$slew + $cap + (abs($skew) > $::skew_limit && $::electrical ? 1 : 0) + ($hold < 0.0 ? 1 : 0)}]
  list [expr {$met ? 0 : 1}] [expr {$::electrical ? $misses : ($hold < 0.0 ? 1 : 0)}] [expr {-$setup}]
}
proc rank_better {a b} {
  foreach x $a y $b { if {$x < $y} { return 1 } elseif {$x > $y} { return 0 } }
  return 0
}
for {set round 0} {1} {incr round} {
  set dir $stage/round$round
  file mkdir $dir
  lassign [signoff_timing $odb $dir] setup_wns setup_tns hold_wns slew_pins cap_pins port_skew
  puts $record [format "%d %.3f %.3f %.3f %d %d %.3f %d %d %s" $round $setup_wns $setup_tns $hold_wns $slew_pins $cap_pins $port_skew \
    $touched_round $touched_total $action]
  flush $record
  set met [expr {$setup_wns >= $setup_target && $hold_wns >= 0.0}]
  if {$electrical && ($slew_pins || $cap_pins || abs($port_skew) > $skew_limit)} { set met 0 }
  set rank [round_rank $setup_wns $hold_wns $slew_pins $cap_pins $port_skew $met]
  if {![llength $best] || [rank_better $rank $best]} {
    set best $rank
    set best_odb $odb
    set best_round $round
    set best_figures [list $setup_wns $hold_wns $slew_pins $cap_pins $port_skew]
  }
  if {$met || $round == $max_rounds} break

  # REPAIR
  set next $stage/round[expr {$round + 1}]
  file mkdir $next
  if {[session eco/repair.tcl $next/repair.log ROUND_ODB=$odb SPEF_DIR=$dir STAGE_DIR=$next ECO_BASE_STATE=$stage/base_state.txt \
    ECO_ELECTRICAL=$electrical ECO_CLOCK_CELLS=$::env(ECO_CLOCK_CELLS) ECO_PORT_SKEW_NS=$skew_limit ECO_SKEW_TARGET=$::env(ECO_SKEW_TARGET) ECO_SKEW_CELL_DELAY=$::env(ECO_SKEW_CELL_DELAY)]} {
    error "eco: repair of round [expr {$round + 1}] failed, see $next/repair.log"
  }
  set summary [open $next/repair.txt]
  set counts [dict create {*}[read $summary]]
  close $summary
  set touched_round [dict get $counts touched_round]
  set touched_total [dict get $counts touched_total]
  if {$touched_total > $touch_limit} { error "eco: round [expr {$round + 1}] brings the touched instances to $touched_total, over the limit of $touch_limit" }

  # A repair that changes no cell would leave the next round's timing as it is.
  if {$touched_round == 0} {
    puts $record "repair after round $round changed no cell; no further round"
    break
  }

  # ROUTE
  set retries [route_round $next]
  set summary [open $next/route.txt]
  set routed [dict create {*}[read $summary]]
  close $summary
  incr touched_round [dict get $routed diodes]
  set touched_total [dict get $routed touched_total]
  if {$touched_total > $touch_limit} { error "eco: round [expr {$round + 1}] brings the touched instances to $touched_total, over the limit of $touch_limit" }
  set action [format "%d resized, %d buffers added, %d moved, %d antenna diodes; %d nets routed again" \
    [dict get $counts resized] [dict get $counts added] [dict get $counts moved] [dict get $routed diodes] [dict get $counts rerouted_nets]]
  if {[dict get $counts clock_delays] || [dict get $counts macro_buffers] || [dict get $counts slew_resized]} {
    append action [format "; of these %d clock delay cells, %d macro output buffers, %d repeaters sized down for their room, %d drivers sized up for slew" \
      [dict get $counts clock_delays] [dict get $counts macro_buffers] [dict get $counts room_resized] [dict get $counts slew_resized]]
  }
  if {[llength $blocked_pins]} {
    append action [format "; nets near %d pins cleared for DRT-1231 (%d failed routes)" [llength $blocked_pins] $retries]
  }
  set odb $next/routed.odb
}
puts $record "final round $best_round"
close $record
puts [read [open $stage/rounds.rpt]]
set odb $best_odb
lassign $best_figures setup_wns hold_wns slew_pins cap_pins port_skew

# VIEWS
# The base in this session is the revision when no round ran or none did better; otherwise the
# best round's routed database is.
if {$odb eq $::env(BASE_ODB)} {
  check_placement -verbose
  write_db $stage/final.odb
  write_def $stage/final.def
  write_verilog $stage/final.v
} else {
  file copy -force $odb $stage/final.odb
  file copy -force [file rootname $odb].def $stage/final.def
  file copy -force [file rootname $odb].v $stage/final.v
}
if {$setup_wns < 0 || $hold_wns < 0 || ($electrical && ($slew_pins || $cap_pins || abs($port_skew) > $skew_limit))} {
  if {$require_met} { error "timing is not met after $round rounds" }
  puts "eco: WARNING timing is not met after $round rounds; the database is written for sign-off to judge"
}
