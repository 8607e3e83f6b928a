source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/routing.tcl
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
# The net's wires are removed and its guides become the box of its pins, 10 um wider on each
# side, less the box of every macro that the net does not connect to (macro_free_guides in
# flow/routing.tcl), on every signal layer, so that the router finds its own way round the
# macro. Where the pin box reaches 5 um or more into such a macro, it is first joined with that
# macro's box grown by 30 um, as the route stage does (guide_round_macros), so that a way round
# lies inside the guides: a pin box can lie within a macro's width (net23919 of runs/36).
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
  set own {}
  foreach iterm [$net getITerms] { lappend own [[$iterm getInst] getName] }
  set grow [expr {30 * $dbu}]
  set depth [expr {5 * $dbu}]
  set joined {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getName] in $own} continue
    set m [$inst getBBox]
    if {min($x1, [$m xMax] - $depth) > max($x0, [$m xMin] + $depth) &&
        min($y1, [$m yMax] - $depth) > max($y0, [$m yMin] + $depth)} {
      lappend joined [list [expr {[$m xMin] - $grow}] [expr {[$m yMin] - $grow}] [expr {[$m xMax] + $grow}] [expr {[$m yMax] + $grow}]]
    }
  }
  foreach box $joined {
    lassign $box mx0 my0 mx1 my1
    set x0 [expr {min($x0, $mx0)}]
    set y0 [expr {min($y0, $my0)}]
    set x1 [expr {max($x1, $mx1)}]
    set y1 [expr {max($y1, $my1)}]
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set rects [macro_free_guides $net $x0 $y0 $x1 $y1]
  puts [format "reroute: %s guided in %.2f %.2f %.2f %.2f less the macros, %d boxes" $name \
    [expr {max($x0, [$die xMin]) / double($dbu)}] [expr {max($y0, [$die yMin]) / double($dbu)}] \
    [expr {min($x1, [$die xMax]) / double($dbu)}] [expr {min($y1, [$die yMax]) / double($dbu)}] [llength $rects]]
}
write_db $stage/placed.odb

# DETAILED ROUTE
# In sessions of their own, as the timing ECO routes (eco/route_retry.tcl).
source eco/route_retry.tcl
puts "reroute: [route_with_retries $stage] markers left"
