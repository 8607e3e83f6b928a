# The route stage after the first detailed route (flow/droute.tcl): antenna repair, then the
# post-route repair on extracted parasitics, each of its detailed routes in an OpenROAD session
# of its own. A detailed route in the session that had routed the design before routed the
# whole design again (34,400 markers in its first iteration after an antenna repair, runs/38);
# in a new session it routes only the nets without wires, as the ECO rounds' routes do.
#   DROUTE_ODB   the first detailed route's database
#   DROUTE_DRC   its marker report
# Writes $STAGE_DIR/route.odb, timing.rpt, antenna.rpt and drc.rpt (the last detailed route's
# markers), as the stage did before.
set stage $::env(STAGE_DIR)
set threads $::env(NUM_THREADS)

# A session's failure, an error in its log or a constraint that matches nothing stops the stage.
proc session {script log args} {
  if {[catch {
    exec env {*}$args openroad -no_init -no_splash -exit -threads $::threads $script > $log 2>@1
  }]} { return 1 }
  set handle [open $log]
  set text [read $handle]
  close $handle
  return [regexp -line {^\[ERROR|^\[WARNING STA-[0-9]+\].* not found} $text]
}

proc read_words {file} {
  set handle [open $file]
  set words [split [string trim [read $handle]]]
  close $handle
  return $words
}

# DETAILED ROUTES AND ANTENNA ROUNDS
# From database `odb`, whose nets without wires are routed first when `route` is 1, detailed
# routes and antenna repairs alternate, each pair in a session, until the antenna check after a
# route finds nothing or six repairs have been made. A pin without access point (DRT-1231) has
# its neighbourhood cleared (clear_pin_neighbourhoods in flow/routing.tcl) and the session runs
# again, at most four times. Returns the last database; sets ::last_drc to the last route's
# marker report.
set blocked_pins {}
proc route_rounds {odb tag route} {
  for {set round 0} {1} {incr round} {
    set name ${tag}_$round
    set out $::stage/$name.odb
    set clear $::stage/clear_pins_$name.txt
    set handle [open $clear w]
    foreach pin $::blocked_pins { puts $handle $pin }
    close $handle
    for {set attempt 1} {1} {incr attempt} {
      set log $::stage/session_${name}_$attempt.log
      if {![session $::env(FLOW_DIR)/route_session.tcl $log ROUTE_IN=$odb ROUTE_OUT=$out ROUTE_TAG=$name \
              ROUTE_DR=$route ROUTE_REPAIR=[expr {$round < 6}] CLEAR_PINS=$clear]} break
      set handle [open $log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
      close $handle
      if {![llength $pins] || $attempt >= 4} { error "route: session $name failed, see $log" }
      set handle [open $clear a]
      foreach {match pin} $pins {
        if {$pin in $::blocked_pins} continue
        puts $handle $pin
        lappend ::blocked_pins $pin
        puts "route: DRT-1231 on $pin in session $name, attempt $attempt"
      }
      close $handle
    }
    if {$route} { set ::last_drc $::stage/drc_$name.rpt }
    lassign [read_words $::stage/antenna_$name.txt] - violations - repaired
    puts "route: session $name: [expr {$route ? {routed, } : {}}]$violations antenna violations, $repaired nets to route again"
    set odb $out
    if {!$repaired} {
      if {$violations} { puts "route: WARNING $violations antenna violations left after six repairs" }
      return $odb
    }
    set route 1
  }
}

set last_drc $::env(DROUTE_DRC)
set odb [route_rounds $::env(DROUTE_ODB) first 0]

# POST-ROUTE REPAIR ROUNDS (flow/route_repair.tcl)
set changed 0
set repeaters 0
for {set round 1} {1} {incr round} {
  set log $stage/repair_$round.log
  if {[session $::env(FLOW_DIR)/route_repair.tcl $log ROUTE_IN=$odb ROUTE_OUT=$stage/repair_$round.odb \
        ROUTE_ROUND=$round ROUTE_CHANGED=$changed ROUTE_REPEATERS=$repeaters]} {
    error "route: repair round $round failed, see $log"
  }
  lassign [read_words $stage/repair_$round.txt] action changed repeaters
  puts "route: repair round $round: $action, $changed instances changed and $repeaters repeaters in all"
  if {$action eq "done"} break
  if {$action ne "route"} { error "route: cannot read $stage/repair_$round.txt" }
  set odb [route_rounds $stage/repair_$round.odb repair$round 1]
}
file copy -force $last_drc $stage/drc.rpt
puts [read [open $stage/timing.rpt]]
