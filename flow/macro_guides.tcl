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
