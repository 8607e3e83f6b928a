set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# STRIPS AND COLUMNS
# A strip runs from halo edge to halo edge between macro levels. A column spans its ring
# macros out to the middle of the gaps, or to the core edge.
set ring_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {gen_bank\[([0-9]+)\][./]u_mem[./]u_macro$} [string map {\\ {}} [$inst getName]] -> index]} { dict set ring_boxes $index [$inst getBBox] }
}
set lefts [lsort -integer -unique [lmap box [dict values $ring_boxes] {$box xMin}]]
set bottoms [lsort -integer -unique [lmap box [dict values $ring_boxes] {$box yMin}]]
if {[llength $lefts] != 3 || [llength $bottoms] != 3} { error "ring macros are not in three columns and three levels" }
set width [[dict get $ring_boxes 0] getDX]
set height [[dict get $ring_boxes 0] getDY]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set notch_top [expr {round(([$core yMin] / double($dbu) + $notch_height) * $dbu)}]
set strip_span [dict create \
  bottom [list $notch_top [expr {[lindex $bottoms 0] - $halo_dbu}]] \
  lower [list [expr {[lindex $bottoms 0] + $height + $halo_dbu}] [expr {[lindex $bottoms 1] - $halo_dbu}]] \
  upper [list [expr {[lindex $bottoms 1] + $height + $halo_dbu}] [expr {[lindex $bottoms 2] - $halo_dbu}]] \
  top [list [expr {[lindex $bottoms 2] + $height + $halo_dbu}] [$core yMax]]]
set column_span [dict create \
  west [list [$core xMin] [expr {([lindex $lefts 0] + $width + [lindex $lefts 1]) / 2}]] \
  centre [list [expr {([lindex $lefts 0] + $width + [lindex $lefts 1]) / 2}] [expr {([lindex $lefts 1] + $width + [lindex $lefts 2]) / 2}]] \
  east [list [expr {([lindex $lefts 1] + $width + [lindex $lefts 2]) / 2}] [$core xMax]]]

# LANES
# Each row's lanes, with their gain and offset registers, stay in the strip beside the row's
# stage. Rows that share a strip share one region over the columns that they span.
set strip_members {}
dict for {row spec} $lane_rows {
  dict lappend strip_members [dict get $spec strip] $row
  foreach column [dict get $spec columns] { dict lappend strip_columns [dict get $spec strip] $column }
}
dict for {strip rows} $strip_members {
  set region [odb::dbRegion_create $block "lanes_$strip"]
  $region setRegionType INCLUSIVE
  set xs {}
  foreach column [lsort -unique [dict get $strip_columns $strip]] { lappend xs {*}[dict get $column_span $column] }
  lassign [dict get $strip_span $strip] low high
  odb::dbBox_create $region [tcl::mathfunc::min {*}$xs] $low [tcl::mathfunc::max {*}$xs] $high
  set members 0
  foreach row $rows {
    for {set column 0} {$column < $lanes_per_row} {incr column} {
      set lane [expr {$lanes_per_row * $row + $column}]
      foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match "gen_lane\\\[$lane\\\]\[./\]*" $name] || [string match "u_reg_file\[./\]*lane\\\[$lane\\\]*" $name]} { $region addInst $inst; incr members }
      }
    }
  }
  if {!$members} { error "lane rows $rows match no instance" }
  puts "regions: lane rows $rows, $members instances in the $strip strip"
}

# SLIP CONTROLLER
# The decision loop stays in the west arm beside the position macro, so that the loop is not
# stretched toward the macros that its registers feed.
set region [odb::dbRegion_create $block slip_controller]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {round($notch_x * $dbu)}] $notch_top
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_slip\[./\]*" [string map {\\ {}} [$inst getName]]] && ![[$inst getMaster] isBlock]} {
    $region addInst $inst
    incr members
  }
}
if {!$members} { error "the slip controller matches no instance" }
puts "regions: slip controller, $members instances"
