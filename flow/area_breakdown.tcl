set out $::env(AREA_OUT)
file mkdir $out
foreach variable {AREA_ODB AREA_REFERENCE_ODB} {
  if {![file isfile $::env($variable)]} { error "area: $variable $::env($variable) not found" }
}
read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

set master_areas {}
proc master_area {master} {
  set name [$master getName]
  if {![dict exists $::master_areas $name]} {
    dict set ::master_areas $name [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return [dict get $::master_areas $name]
}

# Kind of a standard cell from its master name
proc cell_kind {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name {} cell
  switch -regexp -- $cell {
    {^tapvpwrvgnd} { return tap }
    {^fill_} { return fill }
    {^decap_} { return decap }
    {^diode_} { return diode }
    {^conb_} { return tie }
    {dlclkp_} { return clock_gate }
    {^s?e?df|^dl[rx]} { return flop }
    {^(inv|clkinv|clkinvlp|bufinv)_} { return inverter }
    {^(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} { return buffer }
    default { return logic }
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return ""
}

# REFERENCE NETLIST
# The scan stage's database, read beside the one under study: each instance found there by name
# is synthesized logic, kept or resized; any other instance was added by a later stage.
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(AREA_REFERENCE_ODB)
set reference_block [[$reference getChip] getBlock]
set reference_masters {}
set reference_area 0.0
set reference_scan 0
set reference_plain 0
set physical 0
foreach inst [$reference_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  dict set reference_masters [$inst getName] [list [$master getName] [master_area $master]]
  set reference_area [expr {$reference_area + [master_area $master]}]
  if {[string match "sky130_fd_sc_hd__sdf*" [$master getName]]} { incr reference_scan }
  if {[string match "sky130_fd_sc_hd__df*" [$master getName]]} { incr reference_plain }
  if {[cell_kind [$master getName]] in {tap fill decap diode}} { incr physical }
}
if {$physical} { error "area: $::env(AREA_REFERENCE_ODB) holds $physical tap, fill or diode cells, so it is no synthesized netlist" }
set found 0
foreach inst [$block getInsts] {
  if {[dict exists $reference_masters [$inst getName]]} { incr found }
}
set reference_count [dict size $reference_masters]
# Timing repair removes a few hundred synthesized buffers at most, so a reference that shares
# fewer names is another netlist.
if {$found < 0.95 * $reference_count} {
  error "area: only $found of the $reference_count cells of $::env(AREA_REFERENCE_ODB) are in $::env(AREA_ODB)"
}

# CLOCK NETWORK
# Every net and cell on the way back from a clock pin (register, clock gate, SRAM clk0 and
# clk1) through buffers, inverters and clock gates to a port.
set clock_nets {}
proc mark_clock {net} {
  while {$net ne "NULL" && ![dict exists $::clock_nets [$net getName]]} {
    dict set ::clock_nets [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {[cell_kind [[$inst getMaster] getName]] ni {buffer inverter clock_gate}} return
    set input [input_iterm $inst]
    if {$input eq ""} return
    set net [$input getNet]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins [expr {[$master isBlock] ? {clk0 clk1} : {CLK}}]
  if {![$master isBlock] && [cell_kind [$master getName]] ni {flop clock_gate}} continue
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { mark_clock [$iterm getNet] }
  }
}

# DRIVER OF A NET
# Back through buffers and inverters of any origin to the first other driver: a port, a macro
# pin or a cell. Returns {kind name net}, and for a cell its database name too.
set roots {}
proc trace_root {net} {
  set seen {}
  while 1 {
    set name [$net getName]
    if {[dict exists $::roots $name]} { set root [dict get $::roots $name]; break }
    lappend seen $name
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [list port [plain_name $bterm] [plain_name $net]] }
    }
    if {$root ne ""} break
    set driver [driver_iterm $net]
    if {$driver eq ""} { set root [list none "" [plain_name $net]]; break }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { set root [list macro "[plain_name $inst]/[[$driver getMTerm] getName]" [plain_name $net]]; break }
    set input [input_iterm $inst]
    if {[cell_kind [$master getName]] ni {buffer inverter} || $input eq "" || [$input getNet] eq "NULL" || [llength $seen] > 200} {
      set root [list cell [plain_name $inst] [plain_name $net] [$inst getName]]
      break
    }
    set net [$input getNet]
  }
  foreach name $seen { dict set ::roots $name $root }
  return $root
}

# NET CLASSES
# From the driver's instance and net names, which keep the RTL's: top-level signals
# (raw_samples, corrected, port_wdata, cfg_gain, smp_rst_n), registers with their hierarchy
# (u_ring.gen_bank[3].read_address[2]) and gates with their module's prefix
# (gen_lane[5].u_lane.g971). The first class that matches counts.
#   reset              the synchronizers, their outputs smp_rst_n and reg_rst_n, the reset pins
#   macro read data    SRAM dout pins
#   port <name>        any other input port, and the buffers in front of an output port
#   raw samples        the ADC input registers u_input.raw_samples, which feed the lanes
#   corrected samples  the lane outputs gen_lane[*].u_lane.corrected, which feed the ring
#   stage valid        the slip controller's stage flags, the enables of the stage clock gates
#   lane settings      u_reg_file's gain and offset registers, which feed the lanes
#   register bus       the rest of u_reg_port and u_reg_file: hold registers, write strobes
#                      and clock-gate enables, read data
#   pointer copies     read and write pointers of u_slip, and each bank's pointer, address and
#                      flag copies with its macro selects, which feed the SRAM pins
#   lane arithmetic    the rest of the correction lanes
#   ring sums          the rest of u_ring: row registers, stage adders, read capture, write
#                      data, the delay line and the column sums
#   slip controller    the rest of u_slip
set net_classes {
  reset {smp_rst_n reg_rst_n u_rst_smp.* u_rst_reg.*}
  "raw samples" {raw_samples* u_input.*}
  "corrected samples" {corrected* gen_lane*.u_lane.corrected*}
  "stage valid" {stage_valid* *.stage_valid* u_slip.stage_valid*}
  "lane settings" {cfg_gain* cfg_offset* u_reg_file.gen_lane*.gain_q* u_reg_file.gen_lane*.offset_q*}
  "register bus" {port_* u_reg_port.* u_reg_file.*}
  "pointer copies" {dec_read_pointer* dec_write_pointer* u_slip.*pointer* u_slip.pos_read_* u_slip.u_pos_mem.*address*
    u_ring.gen_bank*.read_address* u_ring.gen_bank*.write_address* u_ring.gen_bank*.write_pointer* u_ring.gen_bank*.write_e*
    u_ring.gen_bank*.read_e* u_ring.gen_bank*.read_enable* u_ring.gen_bank*.write_enable* u_ring.gen_bank*.u_mem.*address*
    u_ring.gen_bank*.u_mem.*select*}
  "lane arithmetic" {gen_lane*}
  "ring sums" {u_ring.*}
  "slip controller" {u_slip.*}
}
proc net_class {root {output_net NULL}} {
  lassign $root kind name net
  if {[dict exists $::clock_nets $net]} { return clock }
  if {$output_net ne "NULL"} {
    foreach bterm [$output_net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return "port [regsub {\[.*$} [plain_name $bterm] {}]" }
    }
  }
  if {$kind eq "macro"} { return "macro read data" }
  if {$kind eq "port"} {
    regsub {\[.*$} $name {} bus
    if {[string match rst_* $bus]} { return reset }
    return "port $bus"
  }
  set class [name_class $net $name]
  if {$class eq "other" && $kind eq "cell"} { set class [fed_class [lindex $root 3]] }
  return $class
}
proc name_class {args} {
  dict for {class patterns} $::net_classes {
    foreach pattern $patterns {
      foreach name $args { if {[string match $pattern $name]} { return $class } }
    }
  }
  return other
}

# Gates of the modules that synthesis flattened (u_ring, u_reg_file) lost their prefix (g1821).
# Such a gate takes the class that most of the registers and clock gates within six levels of
# logic after it hold.
set fed_classes {}
proc fed_class {inst_name} {
  if {[dict exists $::fed_classes $inst_name]} { return [dict get $::fed_classes $inst_name] }
  set votes {}
  set front [list [$::block findInst $inst_name]]
  set seen {}
  for {set level 0} {$level < 6 && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      set output [output_iterm $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        set master [$load getMaster]
        if {[$master isBlock]} continue
        if {[cell_kind [$master getName]] in {flop clock_gate}} {
          dict incr votes [name_class [plain_name $load]]
        } else {
          lappend next $load
        }
      }
    }
    set front $next
  }
  set class other
  set best 0
  dict for {candidate count} $votes {
    if {$candidate ne "other" && $count > $best} { set class $candidate; set best $count }
  }
  dict set ::fed_classes $inst_name $class
  return $class
}

# Terminal names of the pins that a net reaches through added buffers and inverters
proc sink_terminals {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [output_iterm $inst]
    if {![dict exists $::reference_masters [$inst getName]] && [cell_kind [[$inst getMaster] getName]] in {buffer inverter}
        && $output ne "" && [$output getNet] ne "NULL"} {
      set terminals [concat $terminals [sink_terminals [$output getNet]]]
    } else {
      lappend terminals [[$iterm getMTerm] getName]
    }
  }
  return $terminals
}

# ORIGIN OF AN ADDED CELL
# Names given by the flow's scripts and by the tools that they call.
set clock_origins {
  {^port_clock_delay|^skew_delay} "clock delay cells (close stage)"
  {^clk_(smp|reg)_input} "clock input buffers (tree stage)"
  {^clock_slew_} "clock pin tile buffers (tree stage)"
  {^port_delay_} "port register balance buffers (tree stage)"
  {^route_repeater} "clock repeaters (route stage)"
  {^clkbuf_} "tree builder buffers"
  {^clkload} "tree builder dummy loads"
  {^delaybuf_} "tree builder latency buffers"
  {^(wire|max_length)} "clock wire repeaters (tree stage)"
}
set repair_origins {
  {^input[0-9]} "port input buffers"
  {^output[0-9]} "port output buffers"
  {^route_repeater} "route-stage repeaters"
  {^macro_output_buffer} "macro output buffers (close stage)"
  {^(wire|max_length)} "wire repeaters (repair_design)"
  {^load_slew} "load slew buffers (repair_design)"
  {^(max_cap|fanout)} "capacitance and fanout buffers (repair_design)"
  {^(rebuffer|split|clone)} "setup buffers and clones (repair_timing)"
}
proc origin {name origins} {
  foreach {pattern label} $origins { if {[regexp $pattern $name]} { return $label } }
  return other
}

# CLASSIFY
# Each standard cell falls in exactly one line.
set lines {}
proc add {line area {delta 0.0}} {
  if {![dict exists $::lines $line]} { dict set ::lines $line {0 0.0 0.0} }
  lassign [dict get $::lines $line] count sum change
  dict set ::lines $line [list [incr count] [expr {$sum + $area}] [expr {$change + $delta}]]
}
set listing [open $out/area_cells.txt w]
puts $listing "instance\tmaster\tarea_um2\tline\tnet_class\tdriver"
set total 0.0
set total_count 0
set macros 0
set kept_names {}
set added_count 0
set added_area 0.0
set synthesized_ties 0
set plain_twins 0.0
set scan_area 0.0
set scan_count 0
set hold_classes {}
set resizes {}
set clock_masters {}
set repair_classes {}
set repair_by_origin {}
set driver_nets {}
set driver_classes {}
set masters_by_net {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros; continue }
  set master_name [$master getName]
  set name [$inst getName]
  set plain [plain_name $inst]
  set area [master_area $master]
  set total [expr {$total + $area}]
  incr total_count
  set kind [cell_kind $master_name]
  if {[dict exists $reference_masters $name]} {
    dict set kept_names $name 1
  } else {
    incr added_count
    set added_area [expr {$added_area + $area}]
  }

  # Scan flops of every size against plain flops of the same drive
  if {$kind eq "flop" && [string match "sky130_fd_sc_hd__sdf*" $master_name]} {
    incr scan_count
    set scan_area [expr {$scan_area + $area}]
    set twin [[ord::get_db] findMaster [string map {__sdf __df} $master_name]]
    if {$twin eq "NULL"} { error "area: no plain twin of $master_name" }
    set plain_twins [expr {$plain_twins + [master_area $twin]}]
  }

  # Physical cells and ties
  if {$kind in {tap fill decap diode tie}} {
    set label [dict get {tap "tap cells" fill "fill cells" decap "decap cells" diode "antenna diodes" tie "tie cells"} $kind]
    add $label $area
    if {$kind eq "tie" && [dict exists $reference_masters $name]} { incr synthesized_ties }
    continue
  }

  # Synthesized, kept or resized
  if {[dict exists $reference_masters $name]} {
    lassign [dict get $reference_masters $name] reference_master reference_cell_area
    if {$reference_master ne $master_name} {
      add "resized synthesized cells" $area [expr {$area - $reference_cell_area}]
      set resize [format "%s %s to %s" [expr {$kind in {buffer inverter} ? "buffer" : $kind}] \
        [regsub {^sky130_fd_sc_hd__} $reference_master {}] [regsub {^sky130_fd_sc_hd__} $master_name {}]]
      if {$kind eq "logic"} { set resize "logic" }
      dict lappend resizes $resize [list $area [expr {$area - $reference_cell_area}]]
      puts $listing "$plain\t$master_name\t[format %.3f $area]\tresized from $reference_master\t\t"
    } elseif {$kind eq "flop" && [string match "sky130_fd_sc_hd__sdf*" $master_name]} {
      add "synthesized scan flops" $area
    } elseif {$kind eq "flop"} {
      add "synthesized flops" $area
    } elseif {$kind eq "clock_gate"} {
      add "synthesized clock gates" $area
    } else {
      add "synthesized combinational logic" $area
    }
    continue
  }

  # Added buffers, inverters and delay cells
  if {$kind in {buffer inverter}} {
    set input [input_iterm $inst]
    set input_net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    if {$input_net eq "NULL"} { add "unclassified: added $kind without input" $area; continue }
    if {[dict exists $clock_nets [$input_net getName]] || [regexp {^(port_clock_delay|skew_delay)} $plain]} {
      add "clock: [origin $plain $clock_origins]" $area
      dict lappend clock_masters [origin $plain $clock_origins] [regsub {^sky130_fd_sc_hd__} $master_name {}]
      puts $listing "$plain\t$master_name\t[format %.3f $area]\tclock: [origin $plain $clock_origins]\tclock\t"
      continue
    }
    set root [trace_root $input_net]
    set output [output_iterm $inst]
    set class [net_class $root [expr {$output eq "" ? "NULL" : [$output getNet]}]]
    puts $listing "$plain\t$master_name\t[format %.3f $area]\t[expr {[string match hold* $plain] ? "hold cells" : [origin $plain $repair_origins]}]\t$class\t$root"
    if {[string match hold* $plain]} {
      add "hold cells" $area
      # A hold cell that reaches scan data pins alone delays a shift path.
      set shift [expr {[lsort -unique [sink_terminals [$output getNet]]] eq "SCD"}]
      dict lappend hold_classes $class [list $area $shift]
      continue
    }
    add "repair buffers and repeaters" $area
    dict lappend repair_classes $class $area
    dict lappend repair_by_origin [origin $plain $repair_origins] $area
    set net [lindex $root 2]
    dict lappend driver_nets $net $area
    dict set driver_classes $net $class
    dict lappend masters_by_net $net [regsub {^sky130_fd_sc_hd__} $master_name {}]
    continue
  }

  # Other added cells
  puts $listing "$plain\t$master_name\t[format %.3f $area]\tadded $kind\t\t"
  if {$kind eq "logic"} {
    add "added logic cells ([regsub {[0-9_]+$} $plain {}])" $area
  } else {
    add "unclassified: added $kind $master_name" $area
  }
}

close $listing

# CHECK
set classified 0.0
set classified_count 0
dict for {line figures} $lines {
  set classified [expr {$classified + [lindex $figures 1]}]
  incr classified_count [lindex $figures 0]
}
if {abs($classified - $total) > 0.01 || $classified_count != $total_count} {
  error [format "area: the lines hold %d cells and %.3f um2, the database %d cells and %.3f um2" $classified_count $classified $total_count $total]
}

# REMOVED SYNTHESIZED CELLS
set removed_count 0
set removed_area 0.0
dict for {name entry} $reference_masters {
  if {[dict exists $kept_names $name]} continue
  incr removed_count
  set removed_area [expr {$removed_area + [lindex $entry 1]}]
}

# REPORT
proc sum {values} { return [tcl::mathop::+ 0.0 {*}$values] }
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
    foreach cell $row width $widths {
      if {[regexp {^[-+]?[0-9.]+$} $cell]} { lappend cells [format "%*s" $width $cell] } else { lappend cells [format "%-*s" $width $cell] }
    }
    append text [string trimright [join $cells " "]] "\n"
    if {$index == 0} { append text "$rule\n" }
    incr index
  }
  return "$text$rule\n"
}
# "3 buf_8, 1 buf_16" from a list of masters
proc master_counts {masters} {
  set counts {}
  foreach master $masters { dict incr counts $master }
  return [join [lmap {master number} [lsort -stride 2 -index 0 $counts] { format "%d %s" $number $master }] ", "]
}
proc group_rows {groups} {
  set rows {}
  dict for {key areas} $groups { lappend rows [list $key [llength $areas] [sum $areas]] }
  set rows [lsort -real -decreasing -index 2 $rows]
  return [lmap row $rows { list [lindex $row 0] [lindex $row 1] [format %.1f [lindex $row 2]] }]
}

set report [open $out/area_breakdown.rpt w]
puts $report "database   $::env(AREA_ODB)"
puts $report "reference  $::env(AREA_REFERENCE_ODB)"
set physical_count 0
set physical_area 0.0
foreach line {"tap cells" "fill cells" "decap cells"} {
  if {![dict exists $lines $line]} continue
  incr physical_count [lindex [dict get $lines $line] 0]
  set physical_area [expr {$physical_area + [lindex [dict get $lines $line] 1]}]
}
puts $report [format "standard cells %d, %.1f um2; without tap, fill and decap cells %d, %.1f um2; macros %d" \
  $total_count $total [expr {$total_count - $physical_count}] [expr {$total - $physical_area}] $macros]
puts $report ""

# Shares are of the cells without tap, fill and decap cells, which come last.
puts $report "Area by class"
set rows [list {class cells {area um2} {share %} {change um2}}]
set ordered [lsort -real -decreasing -index 2 [lmap {line figures} $lines { list $line {*}$figures }]]
set logic_area [expr {$total - $physical_area}]
foreach physical {0 1} {
  foreach entry $ordered {
    lassign $entry line count area change
    if {($line in {"tap cells" "fill cells" "decap cells"}) != $physical} continue
    set share [format %.1f [expr {100.0 * $area / $logic_area}]]
    if {$physical} { set share "" }
    set shown_change [format %+.1f $change]
    if {$change == 0.0} { set shown_change "" }
    lappend rows [list $line $count [format %.1f $area] $share $shown_change]
  }
  if {!$physical} { lappend rows [list "without tap, fill and decap cells" [expr {$total_count - $physical_count}] [format %.1f $logic_area] 100.0 ""] }
}
lappend rows [list total $total_count [format %.1f $total] "" ""]
puts $report [table $rows]
puts $report [format "The reference holds %d standard cells, %.1f um2, with %d scan flops and %d plain flops." \
  $reference_count $reference_area $reference_scan $reference_plain]
if {$reference_scan && !$reference_plain} {
  puts $report "The scan stage had replaced every flop there, so scan replacement is no step between the two databases."
}
puts $report [format "Scan flops of every size: %d, %.1f um2, %.1f um2 more than plain flops of the same drive (%.1f um2)." \
  $scan_count $scan_area [expr {$scan_area - $plain_twins}] $plain_twins]
puts $report "Tie cells from synthesis: $synthesized_ties."
puts $report [format "Synthesized cells no longer in the database: %d, %.1f um2." $removed_count $removed_area]
puts $report ""

puts $report "From the reference to the database"
set resize_change 0.0
if {[dict exists $lines "resized synthesized cells"]} { set resize_change [lindex [dict get $lines "resized synthesized cells"] 2] }
set rows [list {step cells {area um2}}]
lappend rows [list "reference standard cells" $reference_count [format %.1f $reference_area]]
lappend rows [list "removed" -$removed_count [format %.1f [expr {-$removed_area}]]]
lappend rows [list "resized, change" "" [format %+.1f $resize_change]]
lappend rows [list "added" $added_count [format %+.1f $added_area]]
lappend rows [list "  of these tap, fill and decap cells" $physical_count [format %.1f $physical_area]]
lappend rows [list "database standard cells" $total_count [format %.1f [expr {$reference_area - $removed_area + $resize_change + $added_area}]]]
puts $report [table $rows]
puts $report ""

puts $report "Resized synthesized cells by kind and master (combinational logic as one row)"
set rows {}
dict for {resize entries} $resizes {
  lappend rows [list $resize [llength $entries] [sum [lmap entry $entries {lindex $entry 0}]] [sum [lmap entry $entries {lindex $entry 1}]]]
}
set rows [lsort -real -decreasing -index 3 $rows]
set shown [list {resize cells {area um2} {change um2}}]
foreach row [lrange $rows 0 14] { lassign $row resize count area change; lappend shown [list $resize $count [format %.1f $area] [format %+.1f $change]] }
if {[llength $rows] > 15} {
  set rest [lrange $rows 15 end]
  lappend shown [list "[llength $rest] other changes" [sum [lmap row $rest {lindex $row 1}]] \
    [format %.1f [sum [lmap row $rest {lindex $row 2}]]] [format %+.1f [sum [lmap row $rest {lindex $row 3}]]]]
}
puts $report [table $shown]

puts $report "Clock cells by origin and master"
set rows [list {origin cells masters}]
dict for {origin masters} $clock_masters {
  lappend rows [list $origin [llength $masters] [master_counts $masters]]
}
puts $report [table $rows]

puts $report "Hold cells by the net class that they delay, and those that reach only scan data pins"
set rows {}
dict for {class entries} $hold_classes {
  set shift_entries [lsearch -all -inline -index 1 $entries 1]
  lappend rows [list $class [llength $entries] [sum [lmap entry $entries {lindex $entry 0}]] \
    [llength $shift_entries] [sum [lmap entry $shift_entries {lindex $entry 0}]]]
}
set shown [list {class cells {area um2} {shift cells} {shift um2}}]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row class count area shift_count shift_area
  lappend shown [list $class $count [format %.1f $area] $shift_count [format %.1f $shift_area]]
}
puts $report [table $shown]
puts $report "Repair buffers and repeaters by the net class of their original driver"
puts $report [table [concat [list {class cells {area um2}}] [group_rows $repair_classes]]]
puts $report "Repair buffers and repeaters by origin"
puts $report [table [concat [list {origin cells {area um2}}] [group_rows $repair_by_origin]]]

puts $report "Top 20 driver nets by repair buffer and repeater area"
set rows [list {net class cells {area um2} masters}]
foreach row [lrange [group_rows $driver_nets] 0 19] {
  lassign $row net count area
  lappend rows [list $net [dict get $driver_classes $net] $count $area [master_counts [dict get $masters_by_net $net]]]
}
puts $report [table $rows]

# Routed length of a wire in database units, from its decoded paths
proc wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} { incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}] }
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return $length
}

# RESET TREES
# The added cells whose original driver net is a reset net, and the wire of that net with the
# nets that the cells drive. Hold cells are counted apart from the repeaters.
puts $report "Reset nets and their repeaters"
set rows [list {net repeaters {area um2} masters {hold cells} {wire um}}]
foreach reset {smp_rst_n reg_rst_n} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[cell_kind [[$inst getMaster] getName]] ni {buffer inverter} || [dict exists $reference_masters [$inst getName]]} continue
    set input [input_iterm $inst]
    if {$input eq "" || [$input getNet] eq "NULL" || [lindex [trace_root [$input getNet]] 2] ne $reset} continue
    lappend cells $inst
  }
  set wire 0
  set routed 1
  foreach net [concat [list [$block findNet $reset]] [lmap inst $cells {[output_iterm $inst] getNet}]] {
    if {$net eq "NULL"} continue
    if {[$net getWire] eq "NULL"} { set routed 0; continue }
    incr wire [wire_length [$net getWire]]
  }
  set masters {}
  set area 0.0
  set holds 0
  foreach inst $cells {
    if {[string match hold* [$inst getName]]} { incr holds; continue }
    lappend masters [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  lappend rows [list $reset [llength $masters] [format %.1f $area] [master_counts $masters] $holds \
    [expr {$routed ? [format %.0f [expr {$wire / double($dbu)}]] : "not routed"}]]
}
puts $report [table $rows]
close $report
puts [read [open $out/area_breakdown.rpt]]
