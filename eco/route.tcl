source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(PLACED_ODB)
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set placed {}
foreach inst [$block getInsts] { dict set placed [$inst getName] 1 }

# NETS CLEARED AFTER DRT-1231
# A detailed route of a routed database in a new session can stop on a pin without an access
# point, on a net that no repair touched. The wires of that pin's net and of the signal nets on
# the cells within 5 um of it are removed, and the nets are routed again from their global
# routes. Clock nets nearby keep theirs, since the tree is frozen.
set pins {}
if {[file exists $::env(STAGE_DIR)/clear_pins.txt]} {
  set listing [open $::env(STAGE_DIR)/clear_pins.txt]
  set pins [lsearch -all -inline -not [split [read $listing] \n] {}]
  close $listing
}
set cleared 0
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} { error "eco: instance of $pin not found" }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  set box [$inst getBBox]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
}
if {[llength $pins]} { puts "eco: wires of $cleared nets cleared near [llength $pins] pins without access" }

# DETAILED ROUTE
# The global router is loaded from the saved routes so that antenna repair can place diodes.
global_route -start_incremental
global_route -end_incremental -allow_congestion
route_with_antennas route

# FILL AND VIEWS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# TOUCHED INSTANCES
# Antenna diodes added here count as touched, like the repair's cells.
set base {}
set listing [open $::env(ECO_BASE_STATE)]
while {[gets $listing line] >= 0} { dict set base [lindex $line 0] [lrange $line 1 end] }
close $listing
set diodes 0
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "*__fill*" $master]} continue
  set name [$inst getName]
  if {![dict exists $placed $name]} { incr diodes }
  if {![dict exists $base $name] || [dict get $base $name] ne [list $master {*}[$inst getLocation]]} { incr total }
}
set summary [open $::env(STAGE_DIR)/route.txt w]
puts $summary "diodes $diodes"
puts $summary "touched_total $total"
close $summary

write_db $::env(ROUTED_ODB)
write_def [file rootname $::env(ROUTED_ODB)].def
write_verilog [file rootname $::env(ROUTED_ODB)].v
