set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net on port scan_en" }

# FLOPS TO SCAN FLOPS
# Each flop is rebuilt under its own name as the scan twin of the same drive (dfxtp_1 to
# sdfxtp_1), since swapMaster refuses masters with more pins. Scan data stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master_name -> kind drive]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name ([$inst getName])" }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced"

# LEFTOVER PLAIN FLOPS
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain flops have no scan twin" }

write_db $::env(STAGE_DIR)/scan.odb
