source $::env(FLOW_SETTINGS)
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# LANDMARKS
set notch_top 0
set notch_x [expr {[$die xMax] / double($dbu)}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch_top [expr {[$box yMax] / double($dbu)}]
    set notch_x [expr {[$box xMin] / double($dbu)}]
  }
}
set ring {}
set position ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[regexp {gen_bank\[([0-9]+)\][./]} [string map {\\ {}} [$inst getName]] -> index]} { dict set ring $index $corners } else { set position $corners }
}
set lefts [lsort -real -unique [lmap box [dict values $ring] {lindex $box 0}]]
set rights [lsort -real -unique [lmap box [dict values $ring] {lindex $box 2}]]
set bottoms [lsort -real -unique [lmap box [dict values $ring] {lindex $box 1}]]
set tops [lsort -real -unique [lmap box [dict values $ring] {lindex $box 3}]]
if {[llength $lefts] != 3 || [llength $bottoms] != 3} { error "ring macros are not in three columns and three levels" }

# REGION OF A POINT
proc region_of {x y} {
  if {$y < $::notch_top} {
    if {$x > $::notch_x} { return "in the notch" }
    lassign $::position left bottom right top
    if {$x > $right && $y > $bottom} { return "west arm, beside the position macro" }
    if {$y >= $bottom} { return "west arm, west corridor" }
    return "west arm, below the position macro"
  }
  set names {bottom lower upper top}
  for {set level 0} {$level < 3} {incr level} {
    if {$y < [lindex $::bottoms $level]} { return "[lindex $names $level] strip" }
    if {$y <= [lindex $::tops $level]} {
      if {$x < [lindex $::lefts 0]} { return "level $level, west corridor" }
      if {$x > [lindex $::rights 2]} { return "level $level, east corridor" }
      if {$x > [lindex $::rights 0] && $x < [lindex $::lefts 1]} { return "level $level, west gap" }
      if {$x > [lindex $::rights 1] && $x < [lindex $::lefts 2]} { return "level $level, east gap" }
      set top_gap [expr {min($y - [lindex $::bottoms $level], [lindex $::tops $level] - $y)}]
      foreach left $::lefts right $::rights {
        if {$x >= $left && $x <= $right} { set top_gap [expr {min($top_gap, $x - $left, $right - $x)}] }
      }
      if {$top_gap < 10} { return "level $level, at a macro edge" }
      return "level $level, across a macro"
    }
  }
  return "top strip"
}

# OVERFLOW BY REGION
set report [open $::env(CONGESTION_RPT) r]
set totals {}
set type ""
set overflow 0
while {[gets $report line] >= 0} {
  if {[regexp {violation type: (\S+) congestion} $line -> type]} continue
  if {[regexp {overflow:([0-9]+)} $line -> overflow]} continue
  if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set key "[region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] ([string tolower $type])"
    dict incr totals $key $overflow
  }
}
close $report
set sum 0
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
  puts [format "%6d  %s" $value $key]
  incr sum $value
}
puts [format "%6d  total" $sum]
