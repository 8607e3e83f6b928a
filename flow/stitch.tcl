# Scan chains are stitched by location after global placement. Chains on clk_smp each take a
# horizontal band of the core, running east along its lower half and back west along its upper
# half, so both ends lie by their pins on the west edge. Synchronizer stages stay together and
# in order, and no chain ends on a synchronizer.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

# Clock root of a flop, traced back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL"} { set next $found; break }
    }
    if {$next eq ""} { return "" }
    set iterm $next
  }
  return ""
}

# CHAIN MEMBERS
set members {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} { error "scan flop [plain_name $inst] is clocked from '$root'" }
  set name [plain_name $inst]
  set location [$inst getLocation]
  if {[string match $synchronizer_pattern $name] && [regexp {^(.*stage_q)\[?([0-9]+)\]?} $name -> group stage]} {
    dict lappend synchronizers $root,$group [list $stage $inst [lindex $location 0] [lindex $location 1]]
  } else {
    dict lappend members $root [list [list $inst] [lindex $location 0] [lindex $location 1] 0]
  }
}
if {[info exists synchronizers]} {
  dict for {key stages} $synchronizers {
    set root [lindex [split $key ,] 0]
    set stages [lsort -integer -index 0 $stages]
    set first [lindex $stages 0]
    dict lappend members $root [list [lmap stage $stages {lindex $stage 1}] [lindex $first 2] [lindex $first 3] 1]
  }
}

# ORDER
proc band_order {units} {
  set units [lsort -integer -index 2 $units]
  set half [expr {[llength $units] / 2}]
  set lower [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set order [concat $lower $upper]
  for {set index [expr {[llength $order] - 1}]} {$index > 0 && [lindex $order end 3]} {incr index -1} {
    if {![lindex $order $index 3]} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  if {[lindex $order end 3]} { error "a scan chain can only end on a synchronizer" }
  return $order
}

set chains {}
set first_chain 0
dict for {root count} $scan_chains {
  if {![dict exists $members $root]} { error "no scan flops on $root" }
  set units [lsort -integer -index 2 [dict get $members $root]]
  set size [expr {int(ceil([llength $units] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [expr {$first_chain + $chain}] [band_order [lrange $units [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
  }
  incr first_chain $count
}

# STITCH
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[plain_name $inst]_q"]
    $q connect $net
  }
  return [$q getNet]
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
dict for {chain units} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  foreach unit $units {
    foreach inst [lindex $unit 0] {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      incr length
    }
  }

  # The RTL ties the scan output low through a buffer: that buffer now takes the last flop.
  set out [port_net "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$out getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    foreach iterm [$out getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$driver findITerm X] connect $out
  }
  set tied [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $tied
  }
  $driver setLocation {*}[[lindex $units end 0 end] getLocation]
  $driver setPlacementStatus PLACED
  puts "stitch: chain $chain, $length flops"
}
