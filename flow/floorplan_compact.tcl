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
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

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

# SIDE PINS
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
set side_pins [expr {max([edge_pins [dict get $ring_macros 0] left], [edge_pins [dict get $ring_macros 0] right], [edge_pins $position_macro left])}]
set vertical_per_um [expr {1.0 / [[$tech findLayer met2] getPitchX] * $dbu + 1.0 / [[$tech findLayer met4] getPitchX] * $dbu}]
set corridor [snap_up [expr {$halo + $corridor_tracks_per_pin * $side_pins / $vertical_per_um}] $site_width]

# OUTLINE
# The box gives target_utilization of the free area, rounded down to the site and row grids.
if {[info exists core_side]} {
  set side $core_side
} else {
  set side [expr {sqrt(($cell_area / $target_utilization + $macro_area) / (1.0 - $notch_fraction))}]
}
set side_x [snap $side $site_width]
set side_y [snap [expr {[info exists core_height] ? $core_height : $side}] $row_height]
lassign $core_margin margin_x margin_y
set die_area [expr {($side_x + 2 * $margin_x) * ($side_y + 2 * $margin_y)}]
if {![info exists core_side] && $die_area > $outline_goal_um2} { error "the core of $side um breaks the outline goal" }

# The west arm holds the position macro beside the west corridor, and a passage beside it for
# the ADC bus on its way north. The notch takes the rest of the width and a fifth of the box.
set west_width [snap_up [expr {$corridor + $position_width + $halo + $position_passage}] $site_width]
set notch_width [expr {$side_x - $west_width}]
set notch_height [snap [expr {$notch_fraction * $side_x * $side_y / $notch_width}] $row_height]
# The west gap carries the nets from the west arm to the north arm, so it may take more than
# half of what the columns and corridors leave.
if {![info exists west_gap_share]} { set west_gap_share 0.5 }
set gaps [expr {$side_x - 3 * $ring_width - 2 * $corridor}]
set gap [expr {$west_gap_share * $gaps}]
if {min($gap, $gaps - $gap) < 2 * $halo + 10} { error "columns leave only [expr {min($gap, $gaps - $gap)}] um between them" }

# STRIPS
# The north arm above the notch holds three macro levels and four strips: along the notch
# (bottom), between the levels (lower, upper) and along the north edge (top). The top and
# bottom strips have their rows set; the lower and upper strips share the rest.
set rows_left [expr {floor(($side_y - $notch_height - 3 * $ring_height - 6 * $halo) / $row_height)}]
set middle_rows [expr {($rows_left - [dict get $strip_rows top] - [dict get $strip_rows bottom]) / 2.0}]
if {$middle_rows < 8} { error "the north arm leaves $middle_rows rows for each middle strip" }
set strip_height [dict create \
  bottom [expr {$halo + [dict get $strip_rows bottom] * $row_height}] \
  lower [expr {2 * $halo + $middle_rows * $row_height}] \
  upper [expr {2 * $halo + $middle_rows * $row_height}] \
  top [expr {$halo + [dict get $strip_rows top] * $row_height}]]
set free_area [expr {$side_x * $side_y - $notch_width * $notch_height - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "floorplan: cell area %.0f um2, macros with halos %.0f um2, free area %.0f um2" $cell_area $macro_area $free_area]
puts [format "floorplan: core %.2f x %.2f um, die %.0f um2, notch %.2f x %.2f um, west arm %.2f um wide, utilization %.1f%%" \
  $side_x $side_y $die_area $notch_width $notch_height $west_width [expr {100 * $utilization}]]
puts [format "floorplan: corridor %.2f um, west gap %.2f um, east gap %.2f um, strips %s" $corridor $gap [expr {$gaps - $gap}] $strip_height]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 [expr {$side_x + 2 * $margin_x}] [expr {$side_y + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $side_x}] [expr {$margin_y + $side_y}]]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set x1 [expr {[$core xMax] / double($dbu)}]
set y1 [expr {[$core yMax] / double($dbu)}]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# NOTCH
# Rows stop at the notch, and placement and routing blockages on every layer keep it empty
# for the chip's bias and reference generator. Rows end three sites short of the notch, since
# pins of a cell at the very end stood within met1 spacing of the blockage.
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
  centre [snap [expr {$x0 + $corridor + $ring_width + $gap}] $site_width] \
  east [expr {$x1 - $corridor - $ring_width}]]
set bottom [expr {$notch_top + [dict get $strip_height bottom]}]
set level_bottoms {}
foreach strip {lower upper top} {
  set aligned [align_top [expr {$bottom + $ring_height}]]
  lappend level_bottoms [expr {$aligned - $ring_height}]
  set bottom [expr {$aligned + [dict get $strip_height $strip]}]
}
if {[lindex $level_bottoms 2] + $ring_height > $y1 - $halo} { error "the top macro level leaves no north strip" }
dict for {column spec} $ring_columns {
  set level 0
  foreach index [dict get $spec macros] {
    set inst [dict get $ring_macros $index]
    place_macro -macro_name [$inst getName] -location [list [dict get $column_x $column] [lindex $level_bottoms $level]] \
      -orientation [dict get $spec orient] -exact
    incr level
  }
}

# CHANNEL BLOCKAGES
# With channel_soft_blockages set, soft placement blockages cover the channels between the
# macro levels of each column, so that global placement keeps logic out of them.
if {[info exists channel_soft_blockages] && $channel_soft_blockages} {
  dict for {column spec} $ring_columns {
    set boxes [lmap index [dict get $spec macros] {[dict get $ring_macros $index] getBBox}]
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      set blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
      $blockage setSoft
    }
  }
}

# POSITION MACRO
# Against the west corridor, position_drop below the notch line, so that its read port faces
# the slip controller above it and its write port the input registers below.
if {![info exists position_drop]} { set position_drop 0.0 }
set position_top [align_top [expr {$notch_top - $halo - $position_drop}]]
set position_y [expr {$position_top - $position_height}]
place_macro -macro_name [$position_macro getName] -location [list [expr {$x0 + $corridor}] $position_y] -orientation R0 -exact

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

# EDGE CORRIDORS
# The strips between the outer macros and the core edge carry the macros' side pins and hold
# no rows.
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set low [expr {[$box yMin] - [um $halo]}]
  set high [expr {[$box yMax] + [um $halo]}]
  if {[$box xMin] - [$core xMin] <= [um [expr {$corridor + 1.0}]]} { lappend strips [list [$core xMin] $low [$box xMin] $high] }
  if {[$core xMax] - [$box xMax] <= [um [expr {$corridor + 1.0}]]} { lappend strips [list [$box xMax] $low [$core xMax] $high] }
}
proc in_strip {box} {
  foreach strip $::strips {
    lassign $strip left bottom right top
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $bottom && [$box yMin] < $top} { return 1 }
  }
  return 0
}
# With open_gaps set, the gaps between the columns beside each macro level hold no rows
# either, so that all their tracks carry the nets that cross the levels. No settings file
# sets it: at 2318 um it raised the overflow, since the gaps' cells moved into the west arm
# (runs/17).
if {[info exists open_gaps] && $open_gaps} {
  set ring_boxes [lmap index [dict keys $ring_macros] {[dict get $ring_macros $index] getBBox}]
  set lefts [lsort -integer -unique [lmap box $ring_boxes {$box xMin}]]
  set rights [lsort -integer -unique [lmap box $ring_boxes {$box xMax}]]
  foreach box $ring_boxes {
    if {[$box xMin] != [lindex $lefts 0]} continue
    set low [expr {[$box yMin] - [um $halo]}]
    set high [expr {[$box yMax] + [um $halo]}]
    lappend strips [list [lindex $rights 0] $low [lindex $lefts 1] $high] [list [lindex $rights 1] $low [lindex $lefts 2] $high]
  }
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
source $::env(FLOW_DIR)/pins_compact.tcl

# LANE REGIONS
if {[info exists bind_regions] && $bind_regions} { source $::env(FLOW_DIR)/regions_compact.tcl }

# RECORD
set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "core_width_um %.2f\ncore_height_um %.2f\ndie_area_um2 %.0f\nnotch_width_um %.2f\nnotch_height_um %.2f\nwest_arm_um %.2f\ncorridor_um %.2f\ngap_um %.2f\ncell_area_um2 %.0f\nfree_area_um2 %.0f\nutilization_pct %.1f" \
  $side_x $side_y $die_area $notch_width $notch_height $west_width $corridor $gap $cell_area $free_area [expr {100 * $utilization}]]
dict for {strip height} $strip_height { puts $report [format "strip_%s_um %.2f" $strip $height] }
close $report
write_db $::env(STAGE_DIR)/floorplan.odb
