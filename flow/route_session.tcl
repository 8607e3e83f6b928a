# One detailed route of the route stage and the antenna repair after it, in a session of its own
# (flow/route.tcl runs it).
#   ROUTE_IN       the database to start from
#   ROUTE_OUT      the database written at the end
#   ROUTE_TAG      the round's name in the report files
#   ROUTE_DR       1: route the nets that have no wires first; 0: only check and repair antennas
#   ROUTE_REPAIR   1: repair the antenna violations found; 0: only count them
#   CLEAR_PINS     a file of pins without access point (DRT-1231) whose neighbourhoods lose
#                  their wires first (clear_pin_neighbourhoods in flow/routing.tcl)
# Writes $STAGE_DIR/antenna_$ROUTE_TAG.txt: "violations N repaired_nets M".
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(ROUTE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
source $::env(FLOW_DIR)/routing.tcl
set block [ord::get_db_block]
set tag $::env(ROUTE_TAG)

# The antenna repair reads the detailed routes. No global route is loaded into the session:
# after global_route -start_incremental and -end_incremental, the repair's own reroute stopped
# on GRT-0183 (heap underflow in 3D maze routing) on a net between two hold cells, in a trial
# on the global-route database.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]

if {$::env(ROUTE_DR)} {
  set pins {}
  if {[file exists $::env(CLEAR_PINS)]} {
    set listing [open $::env(CLEAR_PINS)]
    set pins [lsearch -all -inline -not [split [read $listing] \n] {}]
    close $listing
  }
  clear_pin_neighbourhoods $pins
  guide_round_macros $tag
  detailed_route -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 20 -verbose 1
}

# ANTENNAS
# The SRAM inputs state a gate area of their own (run-time LEF copies), at the end of wires that
# cross a column of macros, so most violations are theirs. At a ratio margin of 10, each round
# left about a tenth of the nets before it (719, 78, 4 in runs/33; 701, 51, 8, 5 in runs/37), so
# the repair aims 30% under the limit. Every placed cell is locked during the repair, so that
# only the diodes are placed: in a trial on the global-route database, the repair's legalizer
# moved 2,753 cells by up to 11 um, whose 6,047 nets would have lost their wires (the detailed
# route after the repair in the same session of runs/38 began again from 34,400 markers).
# Diodes only, so that every net that the repair changes has a new pin: such a net loses its
# wires, and the next session's detailed route routes it again.
set violations [check_antennas]
set repaired 0
if {$violations && $::env(ROUTE_REPAIR)} {
  set before [net_signatures]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {$hold_cell_padding} { set_placement_padding -masters sky130_fd_sc_hd__dlygate4sd3_1 -left 1 -right 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  repair_antennas -ratio_margin 30 -diode_only
  foreach inst $held { $inst setPlacementStatus PLACED }
  set after [net_signatures]
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr repaired
  }
  if {!$repaired} { error "route: repair_antennas changed no net on $violations violations" }
}
set summary [open $::env(STAGE_DIR)/antenna_$tag.txt w]
puts $summary "violations $violations repaired_nets $repaired"
close $summary
puts "route: $tag: $violations antenna violations, $repaired nets to route again"
write_db $::env(ROUTE_OUT)
