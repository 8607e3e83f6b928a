read_db $::env(CROSSINGS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# MACRO LEVELS
set levels {}
set lefts {}
set rights {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {gen_bank\[[0-9]+\][./]} [string map {\\ {}} [$inst getName]]]} continue
  set box [$inst getBBox]
  dict set levels [$box yMin] [$box yMax]
  lappend lefts [$box xMin]
  lappend rights [$box xMax]
}
if {[dict size $levels] != 3} { error "ring macros are not in three levels" }
set core [$block getCoreArea]
set lefts [lsort -integer -unique $lefts]
set rights [lsort -integer -unique $rights]
set passage [expr {([lindex $lefts 0] - [$core xMin]) + ([lindex $lefts 1] - [lindex $rights 0]) + ([lindex $lefts 2] - [lindex $rights 1]) + ([$core xMax] - [lindex $rights 2])}]

# TRACKS
# Vertical tracks on met2 and met4 through the corridors and gaps, after the layer adjustments
# of global routing (0.35 on met2, 0.1 on met4).
set met2 [expr {double([[$tech findLayer met2] getPitchX])}]
set met4 [expr {double([[$tech findLayer met4] getPitchX])}]
set tracks [expr {$passage / $met2 * 0.65 + $passage / $met4 * 0.9}]

# NETS ACROSS EACH LEVEL
# A net whose pins lie both below and above a macro level must cross it through a corridor or
# a gap.
set level 0
dict for {bottom top} [lsort -stride 2 -integer $levels] {
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { set y [[[$iterm getInst] getBBox] yMin] }
      if {$y < $bottom} { set below 1 } elseif {$y > $top} { set above 1 }
    }
    foreach bterm [$net getBTerms] {
      set y [[$bterm getBBox] yMin]
      if {$y < $bottom} { set below 1 } elseif {$y > $top} { set above 1 }
    }
    if {$below && $above} { incr crossing }
  }
  puts [format "level %d: %d nets cross, %.0f vertical tracks in %.2f um of corridors and gaps (%.0f%%)" \
    $level $crossing $tracks [expr {$passage / double($dbu)}] [expr {100.0 * $crossing / $tracks}]]
  incr level
}
