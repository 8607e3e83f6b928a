set out $::env(CLOCK_OUT)
file mkdir $out
if {![file isfile $::env(CLOCK_ODB)]} { error "clock spread: $::env(CLOCK_ODB) not found" }

# SLOW CORNER
set_thread_count $::env(NUM_THREADS)
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted as the close stage extracts it, in a session of its own
# (flow/extract.tcl); before detailed routing the parasitics are estimated from the global
# route, or from placement where the database holds none.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  exec env EXTRACT_ODB=$::env(CLOCK_ODB) EXTRACT_DIR=$out openroad -no_init -no_splash -exit -threads $::env(NUM_THREADS) \
    $::env(FLOW_DIR)/extract.tcl > $out/extract.log 2>@1
  read_spef $out/slow.spef
  set parasitics "extracted, $out/slow.spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# SINKS
# Register and clock-gate clock pins and the SRAM clock pins that clk_smp reaches.
set sinks {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical {*/clk0 */clk1}]] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match "*__*df*" $ref] && ![string match "*dlclkp*" $ref] && ![string match "*sram*" $ref]} continue
  if {"clk_smp" ni [lmap clock [get_property $pin clocks] {get_property $clock name}]} continue
  lappend sinks $pin
}
if {[llength $sinks] < 4000} { error "clock spread: only [llength $sinks] clk_smp sinks found" }

# PATHS BACK TO THE PORT
# Buffer levels, clock gates and close-stage delay cells between each net and the port. The
# close stage's cells are its port register and useful-skew delay cells (eco/electrical.tcl).
proc close_delay_cell {inst} {
  return [expr {[regexp {^(port_clock_delay|skew_delay)} [$inst getName]] || [string match "*clkdlybuf*" [[$inst getMaster] getName]]}]
}
set paths {}
proc net_path {net} {
  set name [$net getName]
  if {[dict exists $::paths $name]} { return [dict get $::paths $name] }
  set path {0 0 {}}
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set gate 0
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
      set gate 1
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock spread: [$inst getName] on the clock path has no clock input" }
    lassign [net_path [$input getNet]] levels gates delays
    if {$gate} {
      incr gates
    } else {
      incr levels
      if {[close_delay_cell $inst]} { lappend delays [$inst getName] }
    }
    set path [list $levels $gates $delays]
  } elseif {![llength [$net getBTerms]]} {
    error "clock spread: clock net [$net getName] has no driver"
  }
  dict set ::paths $name $path
  return $path
}

proc arrival {name} { return [get_property [get_pins $name] arrival_max_rise] }
set delay_cell_delays {}
proc delay_cell_delay {name} {
  if {![dict exists $::delay_cell_delays $name]} {
    set escaped [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
    dict set ::delay_cell_delays $name [expr {[arrival $escaped/X] - [arrival $escaped/A]}]
  }
  return [dict get $::delay_cell_delays $name]
}

# ARRIVALS
# Rise arrivals from the port's edge, late unless said otherwise. The tree's own arrival leaves
# out each close-stage delay cell's input-to-output delay.
set arrivals {}
set own_arrivals {}
set level_counts {}
set gate_counts {}
set delayed 0
set early_arrivals {}
set named {}
set delay_cell_sinks {}
set kind_arrivals {}
set kind_own_arrivals {}
foreach pin $sinks {
  set time [get_property $pin arrival_max_rise]
  if {$time eq ""} { error "clock spread: no arrival at [get_full_name $pin]" }
  lappend early_arrivals [get_property $pin arrival_min_rise]
  lassign [net_path [sta::sta_to_db_net [get_nets -of_objects $pin]]] levels gates delays
  set own $time
  foreach cell $delays { set own [expr {$own - [delay_cell_delay $cell]}] }
  foreach cell $delays { dict lappend delay_cell_sinks $cell [format "%s %.3f ns, %.3f ns without" [get_full_name $pin] $time $own] }
  if {[llength $delays]} { incr delayed }
  lappend arrivals $time
  lappend own_arrivals $own
  lappend named [list [get_full_name $pin] $time $own $levels [llength $delays]]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {[string match "*dlclkp*" $ref] ? "clock gates" : [string match "*sram*" $ref] ? "SRAM clock pins" : "registers"}]
  dict lappend kind_arrivals $kind $time
  dict lappend kind_own_arrivals $kind $own
  dict incr level_counts $levels
  dict incr gate_counts $gates
}

# REPORT
proc summary {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [format "%.3f %.3f %.3f %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set report [open $out/clock_spread.rpt w]
puts $report "database     $::env(CLOCK_ODB)"
puts $report "parasitics   $parasitics"
puts $report "corner       slow ([file tail $::env(SLOW_LIB)]), rise arrivals from the clk_smp port's edge, on-chip variation"
puts $report ""
puts $report "clk_smp sinks [llength $sinks]: register, clock-gate and SRAM clock pins"
puts $report [format "%-46s %8s %8s %8s %8s" "" earliest latest mean spread]
puts $report [format "%-46s %8s %8s %8s %8s" "late arrival, ns" {*}[summary $arrivals]]
puts $report [format "%-46s %8s %8s %8s %8s" "  without close-stage delay cells" {*}[summary $own_arrivals]]
foreach kind {registers "clock gates" "SRAM clock pins"} {
  if {![dict exists $kind_arrivals $kind]} continue
  puts $report [format "%-46s %8s %8s %8s %8s" "  [llength [dict get $kind_arrivals $kind]] $kind" {*}[summary [dict get $kind_arrivals $kind]]]
  puts $report [format "%-46s %8s %8s %8s %8s" "    without close-stage delay cells" {*}[summary [dict get $kind_own_arrivals $kind]]]
}
puts $report [format "%-46s %8s %8s %8s %8s" "early arrival, ns" {*}[summary $early_arrivals]]
puts $report ""
puts $report "[dict size $delay_cell_delays] close-stage delay cells on the tree, $delayed sinks behind them"
foreach cell [lsort [dict keys $delay_cell_delays]] {
  puts $report [format "  %s %.3f ns, in front of" [string map {\\ {}} $cell] [dict get $delay_cell_delays $cell]]
  foreach sink [dict get $delay_cell_sinks $cell] { puts $report "    $sink" }
}
puts $report ""
puts $report [format "buffer levels from the port %d to %d; clock gates on the way %d to %d" \
  [tcl::mathfunc::min {*}[dict keys $level_counts]] [tcl::mathfunc::max {*}[dict keys $level_counts]] \
  [tcl::mathfunc::min {*}[dict keys $gate_counts]] [tcl::mathfunc::max {*}[dict keys $gate_counts]]]
foreach levels [lsort -integer [dict keys $level_counts]] { puts $report [format "  %2d levels  %5d sinks" $levels [dict get $level_counts $levels]] }
puts $report ""
puts $report "Earliest and latest five sinks (late arrival, without close-stage delay cells, levels, delay cells)"
set sorted [lsort -real -index 1 $named]
foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
  puts $report [format "  %-60s %7.3f %7.3f %3d %2d" {*}$entry]
}
puts $report ""

# HISTOGRAM
set bin 0.25
set first [expr {floor([tcl::mathfunc::min {*}$arrivals {*}$own_arrivals] / $bin)}]
set last [expr {floor([tcl::mathfunc::max {*}$arrivals {*}$own_arrivals] / $bin)}]
set counts {}
set own_counts {}
foreach time $arrivals own $own_arrivals {
  dict incr counts [expr {int(floor($time / $bin) - $first)}]
  dict incr own_counts [expr {int(floor($own / $bin) - $first)}]
}
puts $report "Arrivals in 0.25 ns bins"
puts $report [format "%-16s %7s %9s" "bin, ns" sinks "tree own"]
for {set index 0} {$index <= $last - $first} {incr index} {
  set low [expr {($first + $index) * $bin}]
  set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
  set own [expr {[dict exists $own_counts $index] ? [dict get $own_counts $index] : 0}]
  puts $report [format "%5.2f to %5.2f  %7d %9d" $low [expr {$low + $bin}] $count $own]
}
close $report
puts [read [open $out/clock_spread.rpt]]
