source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(PLACE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] -clock met3-[lindex $signal_layers end]
read_sdc constraints/flow.sdc
# scan_en is constant in both sign-off modes, so its own paths to the 4,954 scan enables are
# not repaired after placement (they failed the 10 ns bound between the clocks by 3.7 ns at
# clk_reg flops); the shift paths through the scan inputs still are.
set_false_path -from [get_ports scan_en]
set_dont_use $dont_use_cells

# REGIONS
# The lane regions bind global placement only and stay for its fill report.
set block [ord::get_db_block]
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# SRAM CLOCK PINS
# The macros' clock pins leave the clock net while the tree is built and are hung on it
# afterwards, beside the gates of the pointer copies that feed them. The tree builder would
# otherwise give them a macro tree of their own, clocked well before the registers that
# exchange data with them.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {gen_bank\[([0-9]+)\][./]} $name -> bank]} {
    set gate_pattern "u_ring?gen_bank\\\[$bank\\\]?u_copy_gate?u_cell"
  } elseif {[string match "u_slip?u_pos_mem?u_macro" $name]} {
    set gate_pattern "u_slip?u_copy_gate?u_cell"
  } else {
    error "no clock gate known for macro $name"
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$name/$pin is not connected" }
    lappend macro_clock_pins [list $iterm $gate_pattern]
    $iterm disconnect
  }
}

# CLOCK TREES
# The tree builder counts the 240 stage clock gates as macro sinks and would cluster them four
# at a time over 1.4 mm, so their clusters are held to the register sinks' diameter.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 100 -apply_ndr none

foreach entry $macro_clock_pins {
  lassign $entry iterm gate_pattern
  set leaf ""
  foreach inst [$block getInsts] {
    if {[string match $gate_pattern [string map {\\ {}} [$inst getName]]]} { set leaf [[$inst findITerm CLK] getNet] }
  }
  if {$leaf eq "" || $leaf eq "NULL"} { error "no clock leaf for [[$iterm getInst] getName]" }
  $iterm connect $leaf
}
puts "cts: [llength $macro_clock_pins] macro clock pins hung on the register tree"

# CLOCK INPUTS
# The neighbouring block drives each clock pin with a buf_2, which cannot drive the wire from
# the west edge to the root of the tree (2 ns and a 2.7 ns slew in a trial), so a strong
# buffer stands right inside each clock pin.
set dbu [$block getDbUnitsPerMicron]
foreach clock_port {clk_smp clk_reg} {
  set bterm [$block findBTerm $clock_port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$box xMax] / double($dbu) + 3.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name ${clock_port}_input -net_name ${clock_port}_input
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# With hold_cell_padding, hold delay cells keep a free site on each side (see settings).
if {$hold_cell_padding} { set_placement_padding -masters sky130_fd_sc_hd__dlygate4sd3_1 -left 1 -right 1 }
detailed_placement

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
# Setup from the scan inputs is false in functional mode (proven by make scan-inputs) and has
# 40 ns to spare in shift mode (50 ns period); timed as true at 13.33 ns, it blocked their
# hold repair (-0.072 ns left at a scan-input head in an earlier run).
read_sdc constraints/func_scan.sdc
read_sdc constraints/flow_hold.sdc
# scan_en is constant in both sign-off modes, so its own paths to the 4,954 scan enables are
# not repaired after placement (they failed the 10 ns bound between the clocks by 3.7 ns at
# clk_reg flops); the shift paths through the scan inputs still are.
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# CLOCK PIN SLEW
# Clock pins must see 150 ps at the typical corner. A few registers and gates hang on trunk
# nets of the tree and saw up to 1.15 ns at the slow corner, so each such group gets a buffer
# of its own beside it. Buffering every long clock wire instead (repair_clock_nets with a
# 250 um limit) put 255 buffers on the trunks and moved the latest port register from 6.6 to
# 9.1 ns.
# Pins are placed by their own shapes, so that a macro's clock pin counts where it is.
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc load_centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $::dbu}] [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $::dbu}]]
}
# The loads of one net split by clock_pin_tile squares: the slow pins of a trunk net lay up to
# 775 um apart in an earlier run, where one buffer at their centre still left 0.88 ns.
proc clock_pin_groups {net pins} {
  set groups {}
  set tile [expr {$::clock_pin_tile * $::dbu}]
  foreach pin $pins {
    lassign [pin_location $pin] x y
    dict lappend groups [list $net [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $pin
  }
  return $groups
}
proc buffer_pin_groups {groups prefix} {
  set stage 0
  dict for {key pins} $groups {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net [lindex $key 0] -load_pins [lmap pin $pins {get_full_name $pin}] \
      -location [load_centre $pins] -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage
    incr stage
  }
  return $stage
}
# Register, clock-gate and macro clock pins
proc clock_pins {} {
  return [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical {*/clk0 */clk1}]]
}
# A net counts when one of its clock pins is slow on the placement estimate, or when its clock
# pins and its driver spread over more than two tiles: a gated leaf with 11 pins over 471 um
# read 0.2 ns on the estimate and 0.5 ns once routed, and 6 pins 470 um from their driver still
# 0.42 ns. Port registers and the clock gates ahead of them get no tile buffer where they stand
# within 300 um of their driver: on a slow net the other pins are moved off, and a spread net
# with such pins is left alone. Left on a 1 mm trunk net, the sum_valid register read 860 ps. A tile buffer
# put the column-sum registers 0.26 ns later and 0.507 ns after the mean arrival, and one ahead
# of a pointer-copy gate put a port register 0.81 ns after it. Macro clock pins
# count too: left on a trunk net once the registers beside them were moved to tile buffers,
# two SRAM clock pins read 1.04 ns.
proc buffer_slow_clock_pins {tag} {
  estimate_parasitics -placement
  set loads {}
  set slow {}
  set ports {}
  set others {}
  foreach pin [clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend loads $net $pin
    if {[get_property $pin slew_max] > $::clock_pin_slew} { dict set slow $net 1 }
    if {([dict exists $::port_clock_pins [get_full_name $pin]] || [dict exists $::port_gate_pins [get_full_name $pin]]) && [near_driver $pin]} {
      dict set ports $net 1
    } else {
      dict lappend others $net $pin
    }
  }
  set groups {}
  set nets 0
  dict for {net pins} $loads {
    if {![dict exists $others $net]} continue
    if {[dict exists $slow $net] || (![dict exists $ports $net] && [net_spread $pins] > 2 * $::clock_pin_tile)} {
      set groups [dict merge $groups [clock_pin_groups $net [dict get $others $net]]]
      incr nets
    }
  }
  set buffers [buffer_pin_groups $groups clock_slew_$tag]
  puts "cts: $buffers buffers for slow or spread clock pins on $nets nets ($tag)"
  return $buffers
}
# A pin within 300 um of its net's driver
proc near_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} { return 0 }
  lassign [pin_location $pin] x y
  lassign [pin_location $driver] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y) <= 300 * $::dbu}]
}
proc net_spread {pins} {
  set xs {}
  set ys {}
  foreach pin [concat $pins [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]] {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival of all the sample clock's registers, and each
# register on a functional port path must arrive within 0.5 ns of that mean (sign-off, slow
# corner). The ADC registers arrived about 0.8 ns before the mean, so clock buffers are added
# ahead of the early ones, one stage a pass, until all lie within port_window below the mean.
# Late ones cannot be helped by a buffer and are only counted. Scan-input heads are no port
# registers in functional mode (setup from scan_in is false there). Balancing to the latest
# port register instead pushed all of them 0.64 ns past the mean in an earlier sign-off run.
# Each buffer drives one tile's loads from their centre.
set port_inputs [get_ports {adc_* enc_*}]
set port_outputs [get_ports {sum_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set port_clock_pins {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells] [get_fanin -to $port_outputs -startpoints_only -only_cells]] {
  if {![string match "*__*df*" [get_property $cell ref_name]]} continue
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne ""} { dict set port_clock_pins [get_full_name $pin] $pin }
}
# Every register and macro clock pin of the sample clock
set smp_sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical {*/clk0 */clk1}]] {
  set cell [get_cells -of_objects $pin]
  if {![string match "*__*df*" [get_property $cell ref_name]] && ![string match "*sram*" [get_property $cell ref_name]]} continue
  if {"clk_smp" in [lmap clock [get_property $pin clocks] {get_property $clock name}]} { lappend smp_sinks $pin }
}
# Clock pins of the gates between the root and the port registers
set port_gate_pins {}
dict for {name pin} $port_clock_pins {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set input [get_pins -quiet [get_full_name $cell]/CLK]
    if {$input eq ""} { set input [get_pins -quiet [get_full_name $cell]/A] } else { dict set port_gate_pins [get_full_name $input] $input }
    if {$input eq ""} break
    set net [get_nets -of_objects $input]
  }
}
puts "cts: [dict size $port_clock_pins] port registers behind [dict size $port_gate_pins] clock gates, [llength $smp_sinks] sample-clock sinks"
if {[llength $smp_sinks] < 4000} { error "only [llength $smp_sinks] sample-clock sinks found" }
proc mean_arrival {} {
  set sum 0.0
  foreach pin $::smp_sinks { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $::smp_sinks]}]
}
set port_late 0.4
# Port registers more than port_late after the mean move to a clock leaf nearby that arrives
# earlier, in the same gating domain (same first clock gate towards the root), and nearest to
# the mean: on the estimate a pointer copy behind a gate and two buffer levels arrived 0.55 ns
# after the mean. Hung one level up instead, the sum_valid register landed on a 1 mm trunk net
# and read 860 ps at the typical corner once routed. Done once, before balancing.
proc gating_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} { return root }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match "*dlclkp*" $ref]} { return [get_full_name $cell] }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {$input eq ""} { return "[get_full_name $cell] $ref" }
    set net [get_nets -of_objects $input]
  }
  return deep
}
proc advance_late_port_registers {} {
  estimate_parasitics -placement
  set mean [mean_arrival]
  set leaves {}
  foreach pin [clock_pins] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq "" || ![string match "*clkbuf*" [get_property [get_cells -of_objects $driver] ref_name]]} continue
    dict set leaves [get_full_name $driver] $driver
  }
  set moved 0
  dict for {name pin} $::port_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $mean + $::port_late} continue
    lassign [pin_location $pin] x y
    set domain [gating_domain [get_nets -of_objects $pin]]
    set best ""
    set best_gap 1e9
    dict for {driver_name driver} $leaves {
      lassign [pin_location $driver] dx dy
      if {abs($dx - $x) + abs($dy - $y) > 150 * $::dbu} continue
      set leaf_arrival [get_property $driver arrival_max_rise]
      if {$leaf_arrival > $arrival - 0.25 || $leaf_arrival < $mean - $::port_window - 0.1} continue
      set net [get_nets -of_objects $driver]
      if {[gating_domain $net] ne $domain} continue
      set gap [expr {abs($leaf_arrival - $mean)}]
      if {$gap < $best_gap} { set best $net; set best_gap $gap }
    }
    # Failing that, the register is hung on the input net of the clock buffer that drives it,
    # if that buffer's driver stands within 600 um.
    if {$best eq ""} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver ne "" && [string match "*clkbuf*" [get_property [get_cells -of_objects $driver] ref_name]]} {
        set parent [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
        set up [get_pins -quiet -of_objects $parent -filter "direction==output"]
        if {$up ne ""} {
          lassign [pin_location $up] ux uy
          if {abs($ux - $x) + abs($uy - $y) <= 600 * $::dbu} { set best $parent }
        }
      }
    }
    if {$best eq ""} { puts "cts: no earlier leaf near late port register $name"; continue }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $best]
    puts [format "cts: late port register %s (%.3f ns) moved to %s" $name $arrival [get_full_name $best]]
    incr moved
  }
  puts "cts: $moved late port registers moved"
}
proc balance_port_registers {tag} {
  for {set pass 1} {$pass <= 16} {incr pass} {
    estimate_parasitics -placement
    set mean [mean_arrival]
    set early {}
    set late 0
    dict for {name pin} $::port_clock_pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $mean - $::port_window} { dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin }
      if {$arrival > $mean + $::port_window} { incr late }
    }
    puts [format "cts: %s pass %d, mean clock arrival %.3f ns, %d nets with early port registers, %d late ones" $tag $pass $mean [dict size $early] $late]
    if {![dict size $early]} return
    set groups {}
    dict for {net pins} $early { set groups [dict merge $groups [clock_pin_groups $net $pins]] }
    buffer_pin_groups $groups port_delay_${tag}_$pass
  }
  puts "cts: WARNING port registers not balanced after 16 passes ($tag)"
}

# The slow-pin buffers delay their registers, and the balancing buffers may drive slow pins
# again, so the two alternate until no clock pin is slow.
advance_late_port_registers
buffer_slow_clock_pins a
# The tile buffers of a slow trunk net stood up to 1.9 mm (Manhattan) from its driver and read
# 1.37 ns at their inputs (slow corner, routed), so wires over 800 um get repeaters.
repair_clock_nets -max_wire_length 800
for {set round 1} {1} {incr round} {
  balance_port_registers $round
  if {![buffer_slow_clock_pins $round]} break
  if {$round == 4} { puts "cts: WARNING clock pins still slow after $round rounds"; break }
}

# TIMING REPAIR
# Setup is repaired with scan_en low, as in the functional sign-off mode: with scan_en free, a
# scan input's setup requirement read 0.35 ns smaller than sign-off's (0.84 ns at the slow
# corner). Hold is repaired with it free, so that the shift paths are repaired too.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_loops.tcl
source $::env(FLOW_DIR)/report_clocks.tcl
write_db $::env(STAGE_DIR)/cts.odb
