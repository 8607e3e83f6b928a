# Correction lanes of the north rows, with their gain and offset registers, are held beside
# their stage channels, so that neither arm is overfilled. Each region spans its macros' columns out to the middle of the gaps, and their
# rows out to the middle of the channels (to the core edge or notch strip at the ends).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ring_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\[([0-9]+)\][./]u_mem[./]u_macro$} [string map {\\ {}} [$inst getName]] -> index]} { dict set ring_boxes $index [$inst getBBox] }
}
set lefts [lsort -integer -unique [lmap box [dict values $ring_boxes] {$box xMin}]]
set bottoms [lsort -integer -unique [lmap box [dict values $ring_boxes] {$box yMin}]]
set width [[dict get $ring_boxes 0] getDX]
set height [[dict get $ring_boxes 0] getDY]
proc column_span {left} {
  set index [lsearch $::lefts $left]
  set from [expr {$index == 0 ? [$::core xMin] : ([lindex $::lefts [expr {$index - 1}]] + $::width + $left) / 2}]
  set to [expr {$index == [llength $::lefts] - 1 ? [$::core xMax] : ($left + $::width + [lindex $::lefts [expr {$index + 1}]]) / 2}]
  return [list $from $to]
}
proc level_span {bottom} {
  set index [lsearch $::bottoms $bottom]
  set from [expr {$index == 0 ? $bottom - ([lindex $::bottoms 1] - $bottom - $::height) : ([lindex $::bottoms [expr {$index - 1}]] + $::height + $bottom) / 2}]
  set to [expr {$index == [llength $::bottoms] - 1 ? [$::core yMax] : ($bottom + $::height + [lindex $::bottoms [expr {$index + 1}]]) / 2}]
  return [list $from $to]
}

dict for {row macros} $lane_rows_north {
  set region [odb::dbRegion_create $block "lane_row_$row"]
  $region setRegionType INCLUSIVE
  set xs {}
  set ys {}
  foreach index $macros {
    set box [dict get $ring_boxes $index]
    lappend xs {*}[column_span [$box xMin]]
    lappend ys {*}[level_span [$box yMin]]
  }
  odb::dbBox_create $region [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  set members 0
  for {set column 0} {$column < $lanes_per_row} {incr column} {
    set lane [expr {$lanes_per_row * $row + $column}]
    foreach inst [$block getInsts] {
      if {[string match "*gen_lane\\\[$lane\\\]\[./\]*" [string map {\\ {}} [$inst getName]]]} { $region addInst $inst; incr members }
    }
  }
  if {!$members} { error "lane row $row matches no instance" }
  puts "regions: lane row $row, $members instances"
}

# SLIP CONTROLLER
# The decision loop and its output registers stay together between the position macro and
# ring macro 0, so that the loop is not stretched toward the macros that its registers feed.
set position_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $position_master} { set position_box [$inst getBBox] }
}
if {$position_box eq ""} { error "no position macro" }
set first_ring [dict get $ring_boxes 0]
set region [odb::dbRegion_create $block slip_controller]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$position_box yMin] [lindex [column_span [$first_ring xMin]] 1] [$first_ring yMin]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_slip\[./\]*" [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
    $region addInst $inst
    incr members
  }
}
if {!$members} { error "the slip controller matches no instance" }
puts "regions: slip controller, $members instances"
