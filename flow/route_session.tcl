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

# The global router is loaded from the saved guides, with the grt stage's layers and
# adjustments, so that the antenna repair can route its diodes' nets.
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

if {$::env(ROUTE_DR)} {
  set pins {}
  if {[file exists $::env(CLEAR_PINS)]} {
    set listing [open $::env(CLEAR_PINS)]
    set pins [lsearch -all -inline -not [split [read $listing] \n] {}]
    close $listing
  }
  clear_pin_neighbourhoods $pins
}
global_route -start_incremental
global_route -end_incremental -allow_congestion
if {$::env(ROUTE_DR)} {
  guide_round_macros $tag
  detailed_route -output_drc $::env(STAGE_DIR)/drc_$tag.rpt -droute_end_iter 20 -verbose 1
}

# ANTENNAS
# The SRAM inputs state a gate area of their own (run-time LEF copies), at the end of wires that
# cross a column of macros, so most violations are theirs. At a ratio margin of 10, each round
# left about a tenth of the nets before it (719, 78, 4 in runs/33; 701, 51, 8, 5 in runs/37), so
# the repair aims 30% under the limit. Each net whose pins were added or moved by the repair
# loses its wires, and the next session's detailed route routes it again: a detailed route
# in the same session after the repair routed the whole design again (34,400 markers in its
# first iteration, runs/38).
set violations [check_antennas]
set repaired 0
if {$violations && $::env(ROUTE_REPAIR)} {
  set before [net_signatures]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {$hold_cell_padding} { set_placement_padding -masters sky130_fd_sc_hd__dlygate4sd3_1 -left 1 -right 1 }
  repair_antennas -ratio_margin 30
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
