set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
proc box {shape} { return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }

# UNITS
proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_lane\[([0-9]+)\]} $name -> lane] || [regexp {^u_reg_file[./].*lane\[([0-9]+)\]} $name -> lane]} {
    return "lane_row_[expr {$lane / $::lanes_per_row}]"
  }
  if {[string match TAP_* $name] || [string match *tapvpwrvgnd* [[$inst getMaster] getName]]} { return taps }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} { return $unit }
  return other
}

# AREAS
# The west arm lies west of the notch and below its top; the north arm's strips and gaps are
# cut at the ring macros' halo edges.
set notch ""
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [[$block getDieArea] xMax] && [[$blockage getBBox] yMin] == [[$block getDieArea] yMin]} { set notch [box [$blockage getBBox]] }
}
if {$notch eq ""} { error "region fill: no notch blockage" }
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend macros [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
}
set areas [dict create west_arm [list [$core xMin] [$core yMin] [lindex $notch 0] [lindex $notch 3]] \
  north_arm [list [$core xMin] [lindex $notch 3] [$core xMax] [$core yMax]]]
foreach region [$block getRegions] {
  foreach shape [$region getBoundaries] { dict set areas "region [$region getName]" [box $shape] }
}

# ROW AREA
# The free area of an area is the area of its rows, which stop at corridors, halos and the notch.
proc row_area {area} {
  set total 0.0
  foreach row [$::block getRows] { set total [expr {$total + [overlap $area [box [$row getBBox]]]}] }
  return [expr {$total / $::dbu / $::dbu}]
}

set fill_report $::env(STAGE_DIR)/region_fill_$fill_step.rpt
set report [open $fill_report w]
puts $report [format "%-34s %12s %12s %7s" area "rows um2" "cells um2" fill]
dict for {name area} $areas {
  set cells 0.0
  set units {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set share [overlap $area [box [$inst getBBox]]]
    if {$share == 0} continue
    set share [expr {$share / $dbu / $dbu}]
    set cells [expr {$cells + $share}]
    dict incr units [unit_of $inst]
  }
  set rows [row_area $area]
  if {$rows <= 0} { error "region fill: $name holds no rows" }
  puts $report [format "%-34s %12.0f %12.0f %6.1f%%" $name $rows $cells [expr {100 * $cells / $rows}]]
  set line "  instances by unit:"
  foreach unit [lsort [dict keys $units]] { append line " $unit [dict get $units $unit]" }
  puts $report $line
}

# MEMBERS
# The members of each region are counted inside and outside its boxes.
set outside_total 0
foreach region [$block getRegions] {
  set boxes [lmap shape [$region getBoundaries] {box $shape}]
  set inside 0
  set outside 0
  foreach inst [$region getRegionInsts] {
    set here 0
    foreach area $boxes { if {[overlap $area [box [$inst getBBox]]] >= [cell_area $inst] * $dbu * $dbu - 1} { set here 1 } }
    if {$here} { incr inside } else { incr outside }
  }
  incr outside_total $outside
  puts $report [format "region %s: %d members inside, %d outside" [$region getName] $inside $outside]
}
close $report
puts [read [open $fill_report]]
