source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stage $::env(STAGE_DIR)
set dbu [$block getDbUnitsPerMicron]

# MARKER NETS
# Every marker of the route stage's last detailed route must name a signal net.
set handle [open $::env(ROUTE_DRC)]
set text [read $handle]
close $handle
set markers [regexp -all -line {^violation type:} $text]
if {[llength [regexp -all -inline -line {^\s*srcs: } $text]] != $markers} { error "reroute: $markers markers, not all with sources" }
set names {}
set unnamed 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
  set signal 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "reroute: net $name of a marker not found" }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set signal 1
    if {$name ni $names} { lappend names $name }
  }
  if {!$signal} { incr unnamed }
}
puts "reroute: $markers markers on [llength $names] signal nets"
if {$unnamed} { error "reroute: $unnamed markers name no signal net" }

if {![llength $names]} {
  write_db $stage/routed.odb
  close [open $stage/drc.rpt w]
  exit
}

# NEW GUIDES
# The global route of a marker net crossed a macro on met1 to met3 (corrected[71] over ring
# macro 0 beside the west gap, runs/21), and the detailed router does not leave its guides.
# The net's wires are removed and its guide becomes the box of its pins, 10 um wider on each
# side, on every signal layer, so that the router finds its own way round the macro.
foreach name $names {
  set net [$block findNet $name]
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] } }
  set die [$block getDieArea]
  set margin [expr {10 * $dbu}]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $boxes {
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
  puts [format "reroute: %s guided in %.2f %.2f %.2f %.2f" $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
write_db $stage/placed.odb

# DETAILED ROUTE
# In sessions of their own, as the timing ECO routes (eco/route_retry.tcl).
source eco/route_retry.tcl
puts "reroute: [route_with_retries $stage] markers left"
