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
# A band of rows along every macro edge stays outside the lane regions, for the capture and
# write registers, the pointer copies and the buffers that the later stages add there.
if {![info exists region_edge_band]} { set region_edge_band 0.0 }
set band [expr {round($region_edge_band * $dbu)}]
set strip_span [dict create \
  bottom [list $notch_top [expr {[lindex $bottoms 0] - $halo_dbu - $band}]] \
  lower [list [expr {[lindex $bottoms 0] + $height + $halo_dbu + $band}] [expr {[lindex $bottoms 1] - $halo_dbu - $band}]] \
  upper [list [expr {[lindex $bottoms 1] + $height + $halo_dbu + $band}] [expr {[lindex $bottoms 2] - $halo_dbu - $band}]] \
  top [list [expr {[lindex $bottoms 2] + $height + $halo_dbu + $band}] [$core yMax]]]
set column_span [dict create \
  west [list [$core xMin] [expr {([lindex $lefts 0] + $width + [lindex $lefts 1]) / 2}]] \
  centre [list [expr {([lindex $lefts 0] + $width + [lindex $lefts 1]) / 2}] [expr {([lindex $lefts 1] + $width + [lindex $lefts 2]) / 2}]] \
  east [list [expr {([lindex $lefts 1] + $width + [lindex $lefts 2]) / 2}] [$core xMax]]]

# BOUND REGIONS
# Global placement honours a region only for the members of a group of that region, so each
# region gets one group that holds its instances (flow/place.tcl drops the groups after it).
proc bound_region {name boxes patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box left bottom right top
    set box_area [expr {$box_area + ($right - $left) * ($top - $bottom) / double($::dbu * $::dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set instance_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance_name]} {
        $region addInst $inst
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        break
      }
    }
  }
  if {!$members} { error "region $name matches no instance" }
  puts [format "regions: %s, %d instances, %.0f um2 of cells in %.0f um2 of boxes (%.1f%% at synthesis)" \
    $name $members $area $box_area [expr {100 * $area / $box_area}]]
}

# LANES
# Each lane row, with its gain and offset registers, stays in the strip beside the banks that
# hold its sums, over the columns that it spans. Rows that share a strip and columns share a
# region; rows of one strip in different columns must not overlap.
set regions {}
dict for {row spec} $lane_rows {
  set key [list [dict get $spec strip] [lsort [dict get $spec columns]]]
  dict lappend regions $key $row
}
set taken {}
dict for {key rows} $regions {
  lassign $key strip columns
  foreach column $columns {
    if {[dict exists $taken $strip $column]} { error "lane rows $rows and [dict get $taken $strip $column] share the $column column of the $strip strip" }
    dict set taken $strip $column $rows
  }
  set xs {}
  foreach column $columns { lappend xs {*}[dict get $column_span $column] }
  lassign [dict get $strip_span $strip] low high
  set patterns {}
  foreach row $rows {
    for {set column 0} {$column < $lanes_per_row} {incr column} {
      set lane [expr {$lanes_per_row * $row + $column}]
      lappend patterns "gen_lane\\\[$lane\\\]\[./\]*" "u_reg_file\[./\]*lane\\\[$lane\\\]*"
    }
  }
  bound_region "lanes_${strip}_[join $columns _]" [list [list [tcl::mathfunc::min {*}$xs] $low [tcl::mathfunc::max {*}$xs] $high]] $patterns
}

# WEST ARM
# The lanes kept by their input registers fill the passage beside the position macro and the
# rows below it. The region leaves a band along the south edge for the input registers, and one
# along the west corridor for the register port and the encoder registers.
set position_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $position_master} { set position_box [$inst getBBox] }
}
if {$position_box eq ""} { error "no position macro" }
set south [expr {[$core yMin] + round($west_arm_south_band * $dbu)}]
set west [expr {[$core xMin] + round($west_arm_west_band * $dbu)}]
set passage_left [expr {[$position_box xMax] + $halo_dbu}]
set notch_left [expr {round($notch_x * $dbu)}]
set below_position [list $west $south $passage_left [expr {[$position_box yMin] - $halo_dbu}]]
set lane_patterns {}
foreach row [expr {[info exists west_arm_rows] ? $west_arm_rows : {}}] {
  for {set column 0} {$column < $lanes_per_row} {incr column} {
    set lane [expr {$lanes_per_row * $row + $column}]
    lappend lane_patterns "gen_lane\\\[$lane\\\]\[./\]*" "u_reg_file\[./\]*lane\\\[$lane\\\]*"
  }
}

# SLIP CONTROLLER
# The decision loop stays between the position macro's read port and the notch line, and
# reaches into the passage, so that the loop is not stretched toward the macros that its
# registers feed. Without a region of its own it shared the west arm's with four lane rows,
# and a sixth of it was pulled into the bottom strip.
if {[info exists slip_box_width]} {
  set above_position [expr {[$position_box yMax] + $halo_dbu}]
  set slip_right [expr {$passage_left + round($slip_box_width * $dbu)}]
  bound_region slip_controller [list [list [$core xMin] $above_position $slip_right $notch_top]] {u_slip[./]*}
  bound_region west_arm [list \
    [list $passage_left $south $notch_left $above_position] \
    [list $slip_right $above_position $notch_left $notch_top] \
    $below_position] $lane_patterns
} else {
  bound_region west_arm [list [list $passage_left $south $notch_left $notch_top] $below_position] [concat {u_slip[./]*} $lane_patterns]
}
