# One corner a session: with several loaded, a fast view takes the slow corner's clock-to-output
# and hides hold misses at the top level.
set_thread_count $::env(NUM_THREADS)
source $::env(FLOW_SETTINGS)
set corner $::env(VIEW_CORNER)
define_corners $corner
read_liberty -corner $corner [dict get [list slow $::env(SLOW_LIB) fast $::env(FAST_LIB)] $corner]
foreach lib [dict get [list slow $::env(MACRO_LIBS) fast $::env(MACRO_LIBS_FAST)] $corner] { read_liberty -corner $corner $lib }
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
# The views are timed without the driving cell of the functional constraints: the timing model
# would count it into every arc from an input, and the top level adds its own driver.
set sdc [read [open constraints/func.sdc]]
if {![regsub -line {^set_driving_cell .*$} $sdc "# driving cell left to the top level" sdc]} { error "no set_driving_cell line in constraints/func.sdc" }
set views_sdc $::env(VIEW_DIR)/views_$corner.sdc
set out [open $views_sdc w]
puts $out $sdc
close $out
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set rc [dict get {slow max fast min} $corner]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $::env(VIEW_DIR)/etowah_tdi_$corner.spef
read_spef -corner $corner $::env(VIEW_DIR)/etowah_tdi_$corner.spef

# TIMING MODEL
write_timing_model -scene $corner -library_name etowah_tdi_$corner -cell_name etowah_tdi $::env(VIEW_DIR)/etowah_tdi_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/etowah_tdi.lef
  write_verilog $::env(VIEW_DIR)/etowah_tdi.v
  # The constraints as timed here, without the driving cell (above).
  write_sdc -no_timestamp $::env(VIEW_DIR)/etowah_tdi.sdc
}
