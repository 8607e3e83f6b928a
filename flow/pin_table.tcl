read_db $::env(PIN_TABLE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { return [format "%.3f" [expr {$value / double($::dbu)}]] }
proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

# Simple reStructuredText table; the first row is the header.
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} { lappend widths $width } elseif {$width > [lindex $widths $column]} { lset widths $column $width }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set text "$rule\n"
  set index 0
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
    append text [string trimright [join $cells " "]] "\n"
    if {$index == 0} { append text "$rule\n" }
    incr index
  }
  return "$text$rule\n"
}

# OUTLINE AND NOTCH
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set on_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
  set on_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
  if {$on_x && $on_y} {
    if {$notch ne ""} { error "more than one placement blockage in a die corner" }
    set notch $box
  }
}
set rows [list {area {lower left (um)} {upper right (um)}}]
lappend rows [list "die, the abstract's SIZE" "[um [$die xMin]], [um [$die yMin]]" "[um [$die xMax]], [um [$die yMax]]"]
lappend rows [list "core" "[um [$core xMin]], [um [$core yMin]]" "[um [$core xMax]], [um [$core yMax]]"]
set pieces [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
if {$notch ne ""} {
  lappend rows [list "notch, open on every layer" "[um [$notch xMin]], [um [$notch yMin]]" "[um [$notch xMax]], [um [$notch yMax]]"]
  set pieces {}
  if {[$notch yMin] > [$die yMin]} { lappend pieces [list [$die xMin] [$die yMin] [$die xMax] [$notch yMin]] }
  if {[$notch yMax] < [$die yMax]} { lappend pieces [list [$die xMin] [$notch yMax] [$die xMax] [$die yMax]] }
  if {[$notch xMin] > [$die xMin]} { lappend pieces [list [$die xMin] [$notch yMin] [$notch xMin] [$notch yMax]] }
  if {[$notch xMax] < [$die xMax]} { lappend pieces [list [$notch xMax] [$notch yMin] [$die xMax] [$notch yMax]] }
}
foreach piece $pieces {
  lassign $piece x0 y0 x1 y1
  lappend rows [list "obstruction, nwell to met5" "[um $x0], [um $y0]" "[um $x1], [um $y1]"]
}
set outline [table $rows]

# SUPPLY STRAPS
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set rows [list {net layer {width (um)} straps {pitch (um)} {lowest y (um)} {highest y (um)} {west end x (um)} {east end x (um)}}]
foreach bterm [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getBTerms]] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}] [[$box getTechLayer] getName]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set layers [lsort -unique [lmap strap $straps { lindex $strap 4 }]]
  set widths [lsort -unique -integer [lmap strap $straps { lindex $strap 3 }]]
  set pitches [lsort -unique -integer [lmap lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] { expr {[lindex $upper 0] - [lindex $lower 0]} }]]
  set west [lsort -unique -integer [lmap strap $straps { lindex $strap 1 }]]
  set east [lsort -unique -integer [lmap strap $straps { lindex $strap 2 }]]
  set east_text [join [lmap x $east { um $x }] ", "]
  if {$notch ne "" && [llength $east] == 2} {
    set beside [lsort -unique -integer [lmap strap $straps { if {[lindex $strap 0] < [$notch yMax]} { lindex $strap 2 } else continue }]]
    if {[llength $beside] == 1} { set east_text "[um [lindex $east end]], [um $beside] beside the notch" }
  }
  lappend rows [list [$bterm getName] [join $layers ", "] [join [lmap width $widths { um $width }] ", "] [llength $straps] \
    [join [lmap pitch $pitches { um $pitch }] ", "] [um [lindex $straps 0 0]] [um [lindex $straps end 0]] \
    [join [lmap x $west { um $x }] ", "] $east_text]
}
set supply [table $rows]

# SIGNAL PINS
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend boxes $box } }
  if {[llength $boxes] != 1} { error "[$bterm getName] has [llength $boxes] pin shapes, expected one" }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge eq "inside"} { error "[$bterm getName] does not touch the die edge" }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along [expr {$edge in {west east} ? $y : $x}]
  set size "[um [expr {[$box xMax] - [$box xMin]}]] x [um [expr {[$box yMax] - [$box yMin]}]]"
  lappend pins [list $edge $along [plain_name $bterm] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y $size]
}
set edge_order {west south north east}

# Pins of one interface, by edge and layer
set groups {}
foreach pin $pins {
  lassign $pin edge along name direction layer
  regsub {\[.*} $name {} bus
  dict lappend groups [list $bus $edge $layer $direction] $along
}
set rows [list {port edge layer direction pins {from (um)} {to (um)}}]
foreach key [lsort -command {apply {{a b} {
    set order {west south north east}
    set by_edge [expr {[lsearch $order [lindex $a 1]] - [lsearch $order [lindex $b 1]]}]
    if {$by_edge} { return $by_edge }
    return [string compare $a $b]
  }}} [dict keys $groups]] {
  lassign $key bus edge layer direction
  set positions [lsort -integer [dict get $groups $key]]
  lappend rows [list $bus $edge $layer $direction [llength $positions] [um [lindex $positions 0]] [um [lindex $positions end]]]
}
set summary [table $rows]

set rows [list {edge order pin direction layer {x (um)} {y (um)} {shape (um)}}]
foreach edge $edge_order {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name direction layer x y size
    lappend rows [list $edge [incr order] $name $direction $layer [um $x] [um $y] $size]
  }
}
set pin_list [table $rows]

# SCAN CHAINS
# Each chain is followed from its scan_in port through buffers to scan data pins and on from
# each flop's Q, until it reaches its scan_out port.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
  return $found
}
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set found [[$driver getInst] findITerm $pin]
      if {$found ne "NULL"} { set next $found; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}
proc follow {net chain {depth 0}} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port] } }
  set buffers {}
  foreach iterm [loads $net] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} { return [list flop [$iterm getInst]] }
    if {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$depth < 16} {
    foreach next $buffers {
      if {$next eq "NULL"} continue
      set found [follow $next $chain [expr {$depth + 1}]]
      if {[lindex $found 0] ne "end"} { return $found }
    }
  }
  return [list end]
}
set rows [list {chain clock flops {scan_in y (um)} {scan_out y (um)}}]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set clock ""
  while 1 {
    lassign [follow $net $chain] kind inst
    if {$kind eq "port"} break
    if {$kind eq "end"} { error "scan chain $chain stops after $flops flops" }
    if {$clock eq ""} { set clock [clock_root [$inst findITerm CLK]] }
    incr flops
    if {$flops > 100000} { error "scan chain $chain does not end" }
    set net [[$inst findITerm Q] getNet]
  }
  set ends {}
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend ends [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend rows [list $chain $clock $flops {*}$ends]
}
set scan [table $rows]

# REPORT
set file [open $::env(PIN_TABLE_OUT) w]
puts $file ".. Generated by flow/pin_table.tcl (make pin-table) from $::env(PIN_TABLE_SOURCE).
   Edit the script, not this file.

.. outline-start

$outline
.. outline-end

.. supply-start

$supply
.. supply-end

.. pin-summary-start

$summary
.. pin-summary-end

.. scan-start

$scan
.. scan-end

.. pin-list-start

$pin_list
.. pin-list-end"
close $file
puts "pin table: [llength $pins] signal pins, $chain scan chains, written to $::env(PIN_TABLE_OUT)"
