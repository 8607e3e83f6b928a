# The guide of a net to be routed again: the box of its pins, `margin` um wider on each side
# and clipped to the die, on every signal layer, in place of its global route. An incremental
# global route in a repair session sent a changed net of the sized outline 450 um up a channel
# to the next macro level (0.43 pF, 3.4 ns of slew at the slow corner) where its pins lay within
# 120 um; the detailed router keeps to its guides. flow/reroute.tcl guides marker nets alike.
# Boxes on every changed net were tried too: the router then left 161 shorts on three long
# repeater nets beside ring macro 6, whose pins lie on both sides of a macro, so only a net
# whose global route reaches more than `detour` um beyond the box of its pins, and whose box
# holds no macro, gets one (detour_guides).
proc pin_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] } }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}
proc detour_guides {net detour margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_box $net] x0 y0 x1 y1
  set reach [expr {$detour * $dbu}]
  set side [expr {$margin * $dbu}]
  # A net whose box would hold a macro must go round it, as its global route does.
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 + $side && [$box xMax] > $x0 - $side && [$box yMin] < $y1 + $side && [$box yMax] > $y0 - $side} { return 0 }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $x0 - $reach || [$box yMin] < $y0 - $reach || [$box xMax] > $x1 + $reach || [$box yMax] > $y1 + $reach} {
      box_guides $net $margin
      return 1
    }
  }
  return 0
}
proc box_guides {net margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach iterm [$net getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] } }
  set die [$block getDieArea]
  set reach [expr {round($margin * $dbu)}]
  set x0 [$die xMax]
  set y0 [$die yMax]
  set x1 [$die xMin]
  set y1 [$die yMin]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin] - $reach)}]
    set y0 [expr {min($y0, [$box yMin] - $reach)}]
    set x1 [expr {max($x1, [$box xMax] + $reach)}]
    set y1 [expr {max($y1, [$box yMax] + $reach)}]
  }
  set x0 [expr {max($x0, [$die xMin])}]
  set y0 [expr {max($y0, [$die yMin])}]
  set x1 [expr {min($x1, [$die xMax])}]
  set y1 [expr {min($y1, [$die yMax])}]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach layer $::signal_layers {
    set tech_layer [$tech findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] 0
  }
}
