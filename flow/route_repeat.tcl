# ROUTE-STAGE REPEATABILITY PROBE
# The route stage parted between runs at the same inputs and thread count by one route guide
# in round 2 of its post-route repair, where global routing runs incrementally on a database
# with wires. This session does what such a round does to the global route, on a routed
# database: it starts the incremental global route, swaps a fixed set of cells for larger ones,
# legalizes and ends the incremental route, then writes the guides. Several sessions of it at
# the same thread count must write the same guide file; make route-repeat compares them.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(REPEAT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![grt::have_routes]} { error "the routed database holds no route guides" }
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr wired } }
if {$wired < 1000} { error "the database holds $wired wired nets: it is not routed" }
puts "route-repeat: $wired wired nets"

global_route -start_incremental
# The first 29 placed buf_4 by name become buf_8, as a repair round sizes drivers.
set swap {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_4" && [$inst getPlacementStatus] eq "PLACED"} {
    lappend swap [$inst getName]
  }
}
set swap [lrange [lsort $swap] 0 28]
if {[llength $swap] != 29} { error "only [llength $swap] placed buf_4 cells to swap" }
set buf8 [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
foreach name $swap { [$block findInst $name] swapMaster $buf8 }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$hold_cell_padding} { set_placement_padding -masters sky130_fd_sc_hd__dlygate4sd3_1 -left 1 -right 1 }
detailed_placement
global_route -end_incremental -allow_congestion
write_guides $::env(STAGE_DIR)/guides_$::env(REPEAT_TAG).txt
puts "route-repeat: wrote guides_$::env(REPEAT_TAG).txt"
