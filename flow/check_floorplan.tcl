source $::env(FLOW_SETTINGS)
set failures 0
proc result {ok item message} {
  if {$ok} { puts "PASS $item: $message" } else { puts "FAIL $item: $message"; incr ::failures }
}

# SETTINGS
set allowed_edges {adc_data south adc_valid south sum_data north sum_valid north}
dict for {port edge} $pin_edges {
  if {$edge ni {south west north}} {
    result 0 pins "$port on the $edge edge"
  } elseif {[dict exists $allowed_edges $port] && [dict get $allowed_edges $port] ne $edge} {
    result 0 pins "$port on the $edge edge, not the [dict get $allowed_edges $port] edge"
  }
}
set expected_columns {west {R0 {0 1 2}} centre {MX {5 4 3}} east {R0 {6 7 8}}}
dict for {column spec} $expected_columns {
  set given [dict get $ring_columns $column]
  result [expr {[dict get $given orient] eq [lindex $spec 0]}] settings "$column column in [dict get $given orient]"
  result [expr {[dict get $given macros] eq [lindex $spec 1]}] settings "$column column holds macros [dict get $given macros] south to north"
}
result [expr {$signal_layers eq {met1 met2 met3 met4}}] settings "signals on $signal_layers"
result [expr {$supply_layers eq {met4 met5} && $supply_pin_layer eq "met5"}] settings "supply straps on $supply_layers, pins on $supply_pin_layer"
result [expr {$scan_chains eq {clk_smp 8 clk_reg 1}}] settings "scan chains $scan_chains"

# DESIGN
if {![file exists $::env(CHECK_ODB)]} { error "no database $::env(CHECK_ODB)" }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
proc box {object} { return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]] }

# NOTCH KEEP-OUTS
set notch ""
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMax] == [$die xMax] && [[$blockage getBBox] yMin] == [$die yMin]} { set notch [box [$blockage getBBox]] }
}
result [expr {$notch ne ""}] notch "placement blockage over the south-east notch"
if {$notch eq ""} { puts "check-floorplan: $failures failures"; exit 1 }
set notch_area [expr {[overlap $notch [box $die]] / $dbu / $dbu}]
set box_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
result [expr {abs($notch_area / $box_area - $notch_fraction) < 0.02}] notch [format "notch is %.1f%% of the box" [expr {100 * $notch_area / $box_area}]]
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[overlap [box [$obstruction getBBox]] $notch] >= [overlap $notch $notch] - 1} { lappend blocked [[[$obstruction getBBox] getTechLayer] getName] }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  result [expr {[$layer getName] in $blocked}] notch "routing blockage on [$layer getName]"
}
set intruders 0
foreach inst [$block getInsts] { if {[overlap [box [$inst getBBox]] $notch] > 0} { incr intruders } }
result [expr {$intruders == 0}] notch "$intruders instances in the notch"
set rows 0
foreach row [$block getRows] { if {[overlap [box [$row getBBox]] $notch] > 0} { incr rows } }
result [expr {$rows == 0}] notch "$rows rows in the notch"
set metal 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] { if {[overlap [box $wire] $notch] > 0} { incr metal } }
  }
}
result [expr {$metal == 0}] notch "$metal supply shapes in the notch"

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $name {}]
  foreach bpin [$bterm getBPins] {
    set shape [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $supply_pin_layer} { result 0 pins "$name on $layer" }
      continue
    }
    if {[$shape xMax] >= [$die xMax]} { set edge east } elseif {[$shape xMin] <= [$die xMin]} { set edge west } \
      elseif {[$shape yMax] >= [$die yMax]} { set edge north } elseif {[$shape yMin] <= [$die yMin]} { set edge south } else { set edge inside }
    if {![dict exists $pin_edges $base]} { result 0 pins "$name has no edge in the settings"; continue }
    if {$edge ne [dict get $pin_edges $base]} { result 0 pins "$name on the $edge edge"; continue }
    if {$edge eq "south" && [$shape xMax] > [lindex $notch 0]} { result 0 pins "$name on the notch" }
    if {$layer ni $signal_layers} { result 0 pins "$name on $layer" }
  }
}
result 1 pins "signal pins checked against their edges"

# MACROS
set ring {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros "[$inst getName] is fixed"
  result [expr {[overlap [box $bbox] [box $core]] == double([$bbox getDX]) * [$bbox getDY]}] macros "[$inst getName] inside the core"
  if {[regexp {gen_bank\[([0-9]+)\][./]} [string map {\\ {}} [$inst getName]] -> index]} { dict set ring $index $inst }
}
result [expr {[dict size $ring] == 9}] macros "[dict size $ring] ring macros"
set column_x {}
dict for {column spec} $ring_columns {
  set previous -1
  foreach index [dict get $spec macros] {
    set inst [dict get $ring $index]
    result [expr {[$inst getOrient] eq [dict get $spec orient]}] macros "ring macro $index in [$inst getOrient]"
    set y [[$inst getBBox] yMin]
    result [expr {$y > $previous}] macros "ring macro $index north of the one before"
    set previous $y
    dict lappend column_x $column [[$inst getBBox] xMin]
  }
}
set west [lsort -unique [dict get $column_x west]]
set centre [lsort -unique [dict get $column_x centre]]
set east_column [lsort -unique [dict get $column_x east]]
result [expr {[llength $west] == 1 && [llength $centre] == 1 && [llength $east_column] == 1 && $west < $centre && $centre < $east_column}] macros "three aligned columns, west to east"
# The sized outline derives its edge corridors from the side pins (flow/floorplan_compact.tcl):
# the halo plus corridor_tracks_per_pin vertical tracks on met2 and met4 for each signal pin on
# a side edge of ring macro 0 or on the west edge of the position macro, rounded up to a site.
if {[info exists corridor_tracks_per_pin]} {
  proc side_pins {inst edges} {
    set width [[$inst getMaster] getWidth]
    set count 0
    foreach iterm [$inst getITerms] {
      # A macro's clock pin counts as well: the floorplan counts it on the scan netlist, where its
      # net is still a signal net, and placement makes it a clock net. Counting signal nets only
      # read one pin short on the placed database of the clean-checkout run (runs/23).
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
      set found 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {("left" in $edges && [$box xMin] == 0) || ("right" in $edges && [$box xMax] == $width)} { set found 1 }
        }
      }
      incr count $found
    }
    return $count
  }
  set position_inst ""
  foreach inst [$block getInsts] { if {[[$inst getMaster] getName] eq $position_master} { set position_inst $inst } }
  if {$position_inst eq ""} { error "no position macro in $::env(CHECK_ODB)" }
  set tech [ord::get_db_tech]
  set pins [expr {max([side_pins [dict get $ring 0] left], [side_pins [dict get $ring 0] right], [side_pins $position_inst left])}]
  set per_um [expr {1.0 / [[$tech findLayer met2] getPitchX] * $dbu + 1.0 / [[$tech findLayer met4] getPitchX] * $dbu}]
  set site_um [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  set edge_corridor [expr {ceil(($macro_halo + $corridor_tracks_per_pin * $pins / $per_um) / $site_um - 1e-9) * $site_um}]
}
set corridor [expr {$west - [$core xMin]}]
set east_gap [expr {[$core xMax] - $east_column - [[[dict get $ring 6] getBBox] getDX]}]
result [expr {$corridor >= round($edge_corridor * $dbu) - round(0.46 * $dbu) && $corridor <= round(($edge_corridor + 0.46) * $dbu)}] macros \
  [format "west column %.2f um from the core edge (corridor %.2f um)" [expr {$corridor / double($dbu)}] $edge_corridor]
result [expr {$east_gap >= round($edge_corridor * $dbu) - round(0.46 * $dbu)}] macros \
  [format "east column %.2f um from the core edge (corridor %.2f um)" [expr {$east_gap / double($dbu)}] $edge_corridor]

# UTILIZATION BY AREA
set corner [expr {round($corner_window * $dbu)}]
set regions [dict create \
  total [box $core] \
  west_arm [list [$core xMin] [$core yMin] [lindex $notch 0] [lindex $notch 3]] \
  north_arm [list [$core xMin] [lindex $notch 3] [$core xMax] [$core yMax]] \
  inside_corner [list [expr {[lindex $notch 0] - $corner}] [expr {[lindex $notch 3] - $corner}] [expr {[lindex $notch 0] + $corner}] [expr {[lindex $notch 3] + $corner}]]]
set halo [expr {round($macro_halo * $dbu)}]
dict for {name region} $regions {
  set area [expr {[overlap $region $region] - [overlap $region $notch]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set inst_box [box [$inst getBBox]]
    if {[[$inst getMaster] isBlock]} {
      lassign $inst_box left bottom right top
      set area [expr {$area - [overlap $region [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]]}]
    } else {
      set cells [expr {$cells + [overlap $region $inst_box]}]
    }
  }
  set fill [expr {$area > 0 ? $cells / $area : 1.0}]
  set limit [expr {$name eq "total" ? $max_utilization : $max_local_utilization}]
  result [expr {$fill <= $limit}] utilization [format "%s %.1f%% of its free area (limit %.0f%%)" $name [expr {100 * $fill}] [expr {100 * $limit}]]
}

# SCAN CHAINS
# Port buffers stand between the ports and the chains, so both ends are traced through them.
proc through_buffers {net direction} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} continue
      if {$direction eq "forward" && [[$iterm getMTerm] getName] eq "A"} { set next [[$inst findITerm X] getNet] }
      if {$direction eq "backward" && [[$iterm getMTerm] getName] eq "X"} { set next [[$inst findITerm A] getNet] }
    }
    if {$next eq "NULL"} { return $net }
    set net $next
  }
  return $net
}
set chains 0
for {set chain 0} {$chain < 9} {incr chain} {
  set in [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet] forward]
  set out [through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet] backward]
  set first 0
  if {$in ne "NULL"} { foreach iterm [$in getITerms] { if {[[$iterm getMTerm] getName] eq "SCD"} { incr first } } }
  set last ""
  if {$out ne "NULL"} {
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__sdf* [[[$iterm getInst] getMaster] getName]]} {
        set last [string map {\\ {}} [[$iterm getInst] getName]]
      }
    }
  }
  if {$first == 1 && $last ne ""} { incr chains }
  if {$last ne "" && [string match $synchronizer_pattern $last]} { result 0 scan "chain $chain ends on synchronizer $last" }
}
result [expr {$chains == 9}] scan "$chains chains from scan_in to scan_out"

puts "check-floorplan: $failures failures"
if {$failures} { exit 1 }
