source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(SCAN_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# CELL AND MACRO AREA
set cell_area 0.0
set ring_macros {}
set position_macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $ring_master} {
      if {![regexp {gen_bank\[([0-9]+)\][./]} [string map {\\ {}} [$inst getName]] -> index]} { error "ring macro [$inst getName] has no bank index" }
      dict set ring_macros $index $inst
    } elseif {[$master getName] eq $position_master} {
      set position_macro $inst
    } else {
      error "unexpected macro [$inst getName] ([$master getName])"
    }
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[dict size $ring_macros] != 9 || $position_macro eq ""} { error "expected nine ring macros and one position macro" }

set ring [[dict get $ring_macros 0] getMaster]
set ring_width [expr {[$ring getWidth] / double($dbu)}]
set ring_height [expr {[$ring getHeight] / double($dbu)}]
set position [$position_macro getMaster]
set position_width [expr {[$position getWidth] / double($dbu)}]
set position_height [expr {[$position getHeight] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set halo $macro_halo
set macro_area [expr {9 * ($ring_width + 2 * $halo) * ($ring_height + 2 * $halo) + ($position_width + 2 * $halo) * ($position_height + 2 * $halo)}]

# CHANNELS
# A channel between stacked macros carries one horizontal track for each connected pin on the
# two facing edges (read edge below, write edge above), on met3 and half of met1, inside the halos.
proc edge_pins {inst edge} {
  set count 0
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {($edge eq "bottom" && [$box yMin] == 0) || ($edge eq "top" && [$box yMax] == $height)
            || ($edge eq "left" && [$box xMin] == 0) || ($edge eq "right" && [$box xMax] == $width)} { incr count; break }
      }
    }
  }
  return $count
}
set facing 0
foreach index {0 1 3 4 6 7} {
  set below [dict get $ring_macros $index]
  set above [dict get $ring_macros [expr {$index + 1}]]
  set facing [expr {max($facing, [edge_pins $below top] + [edge_pins $above bottom])}]
}
set horizontal_per_um [expr {1.0 / [[$tech findLayer met3] getPitchY] * $dbu + 0.5 / [[$tech findLayer met1] getPitchY] * $dbu}]
set channel [expr {2 * $halo + ceil(double($facing) / $horizontal_per_um / $row_height) * $row_height}]

# The channels also carry the lanes of the north rows and the traffic that crosses the arm, so
# none is narrower than min_channel (global routing overflowed at 59 um).
set channel [expr {max($channel, ceil($min_channel / $row_height) * $row_height)}]

# Vertical gaps carry the side pins and the pointer copies of the six macros beside them.
set side_pins [expr {[edge_pins [dict get $ring_macros 0] left] + [edge_pins [dict get $ring_macros 0] right]}]
set vertical_per_um [expr {1.0 / [[$tech findLayer met2] getPitchX] * $dbu + 1.0 / [[$tech findLayer met4] getPitchX] * $dbu}]
set min_gap [expr {2 * $halo + ceil(6.0 * $side_pins / $vertical_per_um)}]

# OUTLINE
# The core is an L: a square box less a notch of notch_fraction of its area in the south-east
# corner. Cells fill target_utilization of the core less macros, halos and notch.
set notch_height_ratio [expr {sqrt($notch_fraction / $notch_aspect)}]
set side_by_area [expr {sqrt(($cell_area / $target_utilization + $macro_area) / (1.0 - $notch_fraction))}]
set stack [expr {3 * $ring_height + 4 * $channel + 4 * 6.9}]
set side_by_north_arm [expr {$stack / (1.0 - $notch_height_ratio)}]
set corridor [snap $edge_corridor $site_width]
set side_by_width [expr {3 * $ring_width + 2 * $min_gap + 2 * $corridor}]
set side [expr {max($side_by_area, $side_by_north_arm, $side_by_width)}]
set side [expr {ceil($side / $row_height) * $row_height}]
set notch_height [expr {floor($side * $notch_height_ratio / $row_height) * $row_height}]
set notch_width [snap [expr {$side * $notch_fraction / ($notch_height / $side)}] $site_width]
set free_area [expr {$side * $side - $notch_width * $notch_height - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "floorplan: cell area %.0f um2, macros with halos %.0f um2" $cell_area $macro_area]
puts [format "floorplan: %.0f%% utilization gives a core of %.1f um, the macro stack needs %.1f um, the width %.1f um" \
  [expr {100 * $target_utilization}] $side_by_area $side_by_north_arm $side_by_width]
puts [format "floorplan: core %.2f x %.2f um, notch %.2f x %.2f um, channel %.2f um, utilization %.1f%%" \
  $side $side $notch_width $notch_height $channel [expr {100 * $utilization}]]

lassign $core_margin margin_x margin_y
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$side + 2 * $margin_x}] [expr {$side + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $side}] [expr {$margin_y + $side}]]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# NOTCH
# Rows stop at the notch, and placement and routing blockages on every layer keep it empty
# for the chip's bias and reference generator. The row just above the notch stops there too,
# because its lower rail would cross the routing blockage. Rows end three sites short of the
# notch, since pins of a cell at the very end stood within met1 spacing of the blockage.
set notch_clearance [expr {3 * [$site getWidth]}]
set notch_x [expr {$x1 - $notch_width}]
set notch_top [expr {$y0 + $notch_height}]
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [um $notch_top]} continue
  if {[$box xMax] <= [um $notch_x]} continue
  set keep [expr {([um $notch_x] - $notch_clearance - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$keep > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $keep [$site getWidth]
  }
}
odb::dbBlockage_create $block [um $notch_x] 0 [um $die_right] [um $notch_top]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [um $notch_x] 0 [um $die_right] [um $notch_top]
}

# RING MACROS
# Top edges sit 0.8 um above a multiple of 6.9 um, which routes cleanly on sky130.
proc align_top {top} { return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}] }
set column_x [dict create \
  west [expr {$x0 + $corridor}] \
  east [expr {$x1 - $corridor - $ring_width}] \
  centre [snap [expr {($x0 + $x1) / 2.0 - $ring_width / 2.0}] $site_width]]
set top [align_top [expr {$y1 - $channel}]]
set row_bottoms {}
for {set level 2} {$level >= 0} {incr level -1} {
  set bottom [expr {$top - $ring_height}]
  set row_bottoms [linsert $row_bottoms 0 $bottom]
  set top [align_top [expr {$bottom - $channel}]]
}
if {[lindex $row_bottoms 0] - $channel < $notch_top - 1e-6} { error "ring macros overlap the notch strip" }
dict for {column spec} $ring_columns {
  set level 0
  foreach index [dict get $spec macros] {
    set inst [dict get $ring_macros $index]
    place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] [lindex $row_bottoms $level]] \
      -orientation [dict get $spec orient] -exact
    incr level
  }
}

# POSITION MACRO
# In line with the west column, below the slip controller, which sits under ring macro 0.
set position_top [align_top [expr {[lindex $row_bottoms 0] - $channel - 2 * $halo}]]
set position_y [expr {$position_top - $position_height}]
place_macro -macro_name [$position_macro getName] -location [list [expr {$x0 + $corridor}] $position_y] -orientation R0 -exact

# TAPS
# Rows under macros and halos are cut first, so that each short row still gets its taps.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# EDGE CORRIDORS
# The strips between the outer macros and the core edge carry the macros' side pins and hold
# no rows: cells placed there filled them (global routing overflow beside ring macro 0).
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] - [um $halo]}]
  set high [expr {[$box yMax] + [um $halo]}]
  if {[$box xMin] - [$core xMin] <= [um [expr {$corridor + 1.0}]]} { lappend strips [list [$core xMin] $low [$box xMin] $high] }
  if {[$core xMax] - [$box xMax] <= [um [expr {$corridor + 1.0}]]} { lappend strips [list [$box xMax] $low [$core xMax] $high] }
}
# A row piece that reaches into the halo's height goes too, since the tap cell skipped it.
proc in_strip {box} {
  foreach strip $::strips {
    lassign $strip left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $bottom && [$box yMin] < $top} { return 1 }
  }
  return 0
}
set cut 0
foreach inst [$block getInsts] {
  if {[string match "*tapvpwrvgnd*" [[$inst getMaster] getName]] && [in_strip [$inst getBBox]]} { odb::dbInst_destroy $inst }
}
foreach row [$block getRows] {
  if {[in_strip [$row getBBox]]} { odb::dbRow_destroy $row; incr cut }
}
if {!$cut} { error "no rows found in the edge corridors" }
puts "floorplan: $cut rows removed from the edge corridors"

# PINS
source $::env(FLOW_DIR)/pins.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -random -random_seed 1 {*}$pin_excludes

# RECORD
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "core_side_um %.2f\nnotch_width_um %.2f\nnotch_height_um %.2f\nchannel_um %.2f\ncell_area_um2 %.0f\nutilization_pct %.1f\nside_by_area_um %.1f\nside_by_stack_um %.1f" \
  $side $notch_width $notch_height $channel $cell_area [expr {100 * $utilization}] $side_by_area $side_by_north_arm]
close $report
write_db $::env(STAGE_DIR)/floorplan.odb
