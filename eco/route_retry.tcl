# Routes $stage/placed.odb to $stage/routed.odb in sessions of their own (eco/route.tcl). A pin
# that the router finds without an access point (DRT-1231) has its neighbourhood cleared, and
# the route runs again. Returns the number of markers left.
proc route_with_retries {stage} {
  set block [ord::get_db_block]
  set listing [open $stage/base_state.txt w]
  foreach inst [$block getInsts] { puts $listing [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] }
  close $listing
  close [open $stage/clear_pins.txt w]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $stage/route_$attempt.log
    set failed [catch {
      exec env STAGE_DIR=$stage PLACED_ODB=$stage/placed.odb ROUTED_ODB=$stage/routed.odb ECO_BASE_STATE=$stage/base_state.txt \
        openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) eco/route.tcl > $log 2>@1
    }]
    set handle [open $log]
    set routed [read $handle]
    close $handle
    if {!$failed && ![regexp -line {^\[ERROR} $routed]} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $routed]
    if {![llength $pins]} { error "detailed route failed, see $log" }
    set clear [open $stage/clear_pins.txt a]
    foreach {match pin} $pins {
      puts $clear $pin
      puts "route: DRT-1231 on $pin in attempt $attempt"
    }
    close $clear
  }
  if {$attempt > 4} { error "detailed route still stops on DRT-1231 after 4 attempts" }
  file copy -force $stage/drc_route.rpt $stage/drc.rpt
  set handle [open $stage/drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
}
