set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)
set work $out/work
file mkdir $work

# LIBERTY BY CORNER
# The SRAMs have a typical view only, so their slow and fast copies carry typical figures.
set libraries [dict create \
  slow [list $::env(SLOW_LIB) {*}$::env(MACRO_LIBS)] \
  typical [list $::env(TYPICAL_LIB) {*}$::env(MACRO_LIBS_TYPICAL)] \
  fast [list $::env(FAST_LIB) {*}$::env(MACRO_LIBS_FAST)]]
set extraction_rules [dict create slow max typical nom fast min]

proc read_corner {corner} {
  define_corners $corner
  foreach lib [dict get $::libraries $corner] { read_liberty -corner $corner $lib }
}

# A top level that holds the block as one instance, with the netlist's own ports
proc write_wrapper {netlist wrapper} {
  set file [open $netlist]
  set header [read $file 200000]
  close $file
  if {![regexp {module\s+(\S+)\s*\(([^;]*)\);(.*?)\n\s*\n} $header -> top ports declarations]} {
    error "no module header in $netlist"
  }
  set names [regexp -all -inline {[^\s,]+} $ports]
  set connections [lmap name $names { format ".%s(%s)" $name $name }]
  set file [open $wrapper w]
  puts $file "module ${top}_chip ([join $names {, }]);$declarations"
  puts $file " $top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  return ${top}_chip
}

proc sta_ns {seconds} { return [format "%.3f" [sta::time_sta_ui $seconds]] }

# Port arrival of the latest path into a port, from the clock edge
proc latest_arrival {port} {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  if {$path eq ""} { error "no timed path to $port" }
  return [sta_ns [$path data_arrival_time]]
}

proc check_period {} {
  set period [get_property [get_clocks clk_smp] period]
  if {abs($period - $::env(VIEW_PERIOD)) > 0.0005} { error "clk_smp period $period ns, expected $::env(VIEW_PERIOD) ns" }
  return $period
}

switch $step {
  corner {
    # One corner a session: with several loaded, a fast view takes the slow corner's
    # clock-to-output and hides hold misses at the top level.
    set corner $::env(VIEW_CORNER)
    set_thread_count $::env(NUM_THREADS)
    read_corner $corner
    read_db $::env(VIEW_ODB)
    set ::clock_tree_built 1

    # CONSTRAINTS
    # The timing model is made without the driving cell of the functional constraints: the
    # model would count it into every arc from an input, and the top level adds its own driver.
    set sdc ""
    foreach file $::env(VIEW_SDC) { append sdc [read [open $file]] "\n" }
    if {![regsub -all -line {^set_driving_cell .*$} $sdc "" sdc]} { error "no set_driving_cell line in $::env(VIEW_SDC)" }
    set model_sdc $work/model_$corner.sdc
    set file [open $model_sdc w]
    puts $file $sdc
    close $file
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]

    # PARASITICS
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction_rules $corner].calibre
    puts "views: $corner corner extracted with [file tail $rules]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out/etowah_tdi_$corner.spef
    read_spef $out/etowah_tdi_$corner.spef

    # TIMING MODEL
    write_timing_model -scene $corner -library_name etowah_tdi_$corner -cell_name etowah_tdi $out/etowah_tdi_$corner.lib

    if {$corner eq "slow"} {
      # NETLIST
      # Fill and tap cells have no timing view, and a timer would make black boxes of them.
      set no_timing {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          if {![llength [get_lib_cells -quiet */[$master getName]]]} { lappend no_timing [$master getName] }
        }
      }
      puts "views: netlist without [llength $no_timing] masters that have no timing view"
      write_verilog -remove_cells $no_timing $out/etowah_tdi.v

      # ABSTRACT
      # The tool covers the whole die on every layer in use, notch included. The notch holds
      # nothing of ours and is left to the chip, so each layer's obstruction is redrawn as the die
      # less the notch.
      write_abstract_lef -bloat_occupied_layers $work/abstract.lef
      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      set die [$block getDieArea]
      set notches {}
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set on_x [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
        set on_y [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        if {$on_x && $on_y} { lappend notches $box }
      }
      if {[llength $notches] > 1} { error "[llength $notches] placement blockages stand in die corners, expected at most one notch" }
      set left [$die xMin]
      set bottom [$die yMin]
      set right [$die xMax]
      set top [$die yMax]
      set pieces [list [list $left $bottom $right $top]]
      if {[llength $notches]} {
        set notch [lindex $notches 0]
        set pieces {}
        if {[$notch yMin] > $bottom} { lappend pieces [list $left $bottom $right [$notch yMin]] }
        if {[$notch yMax] < $top} { lappend pieces [list $left [$notch yMax] $right $top] }
        if {[$notch xMin] > $left} { lappend pieces [list $left [$notch yMin] [$notch xMin] [$notch yMax]] }
        if {[$notch xMax] < $right} { lappend pieces [list [$notch xMax] [$notch yMin] $right [$notch yMax]] }
      }
      set rects ""
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
          [expr {($x0 - $left) / double($dbu)}] [expr {($y0 - $bottom) / double($dbu)}] \
          [expr {($x1 - $left) / double($dbu)}] [expr {($y1 - $bottom) / double($dbu)}]]
      }
      set file [open $work/abstract.lef]
      set lef [read $file]
      close $file
      set split [string first "\n  OBS\n" $lef]
      if {$split < 0} { error "no obstructions in the abstract" }
      set obstructions [string range $lef $split end]
      set count [regsub -all -line {^\s*RECT\s+0 0 \S+ \S+ ;\n} $obstructions $rects obstructions]
      if {!$count} { error "no whole-die obstruction found in the abstract" }
      puts "views: obstructions on $count layers cover [llength $pieces] rectangles, the notch left open"
      set file [open $out/etowah_tdi.lef w]
      puts -nonewline $file "[string range $lef 0 [expr {$split - 1}]]$obstructions"
      close $file
    }
  }

  mode {
    # Port budgets refer to a register near the mean clock arrival, which is chosen on the
    # extracted slow corner as in sign-off.
    set mode $::env(VIEW_MODE)
    set_thread_count $::env(NUM_THREADS)
    read_corner slow
    read_db $::env(VIEW_ODB)
    set ::clock_tree_built 1
    read_spef $out/etowah_tdi_slow.spef
    foreach file $::env(VIEW_SDC) { read_sdc $file }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $work/$mode.sdc

    # write_sdc names the slow copy of each SRAM library, so the SRAM derate would match
    # nothing at the other corners. It is set on the cell in every library, as in the source.
    set file [open $work/$mode.sdc]
    set sdc [read $file]
    close $file
    regsub -all {get_lib_cells \{[^/\}]+/} $sdc "get_lib_cells \{*/" sdc
    set file [open $out/etowah_tdi_$mode.sdc w]
    puts -nonewline $file $sdc
    close $file
  }

  read-netlist {
    # OpenSTA on the netlist, the corner's SPEF and a mode's SDC
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set spef $out/etowah_tdi_$corner.spef
    read_corner $corner
    read_verilog $out/etowah_tdi.v
    link_design etowah_tdi
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> \
          count unannotated partial_count partial]} {
      error "no annotation summary in: $annotation"
    }

    # Outputs left open (spare tie outputs, clock tree dummy loads, unused SRAM read ports)
    # have no net or a net without loads, and count as unannotated drivers.
    set open_outputs 0
    set missing {}
    foreach name [concat $unannotated $partial] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { set pin [sta::find_pin $name] }
      set net [$pin net]
      if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
      if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
      } else {
        incr open_outputs
      }
    }
    if {[llength $missing]} {
      error "[file tail $spef] leaves [llength $missing] connected drivers unannotated or partly annotated: [lrange $missing 0 9]"
    }
    read_sdc $out/etowah_tdi_$mode.sdc
    if {$mode eq "func"} { check_period }
    puts "views: $corner $mode [file tail $spef] annotates every connected driver ($open_outputs open outputs without a load)"
    puts "views: $corner $mode clk_smp [format %.3f [get_property [get_clocks clk_smp] period]] ns, clk_reg [format %.3f [get_property [get_clocks clk_reg] period]] ns"
    set port [dict get {func sum_valid shift scan_out[0]} $mode]
    puts "views: $corner $mode $port arrives [latest_arrival $port] ns after its clock at the port (netlist and SPEF, driving cell and load of the SDC)"
    puts "views: $corner $mode worst setup slack [format %.3f [worst_slack -max]] ns, worst hold slack [format %.3f [worst_slack -min]] ns"
  }

  read-model {
    # The timing model as the top level sees it: one instance, with the functional clocks and loads
    set corner $::env(VIEW_CORNER)
    set chip [write_wrapper $out/etowah_tdi.v $work/chip.v]
    read_liberty $out/etowah_tdi_$corner.lib
    read_verilog $work/chip.v
    link_design $chip
    set file [open $out/etowah_tdi_func.sdc]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load) } $line]} { eval $line }
    }
    close $file
    check_period
    set_output_delay 0 -clock clk_smp [get_ports sum_valid]
    foreach {from to} {clk_smp sum_valid clk_smp adc_valid clk_smp enc_pos[0] clk_reg reg_ack clk_reg reg_req} {
      if {![llength [get_timing_edges -from u_block/$from -to u_block/$to]]} { error "the model has no arc from $from to $to" }
      sta::redirect_string_begin
      report_edges -from u_block/$from -to u_block/$to -digits 3
      set arcs ""
      foreach line [split [sta::redirect_string_end] "\n"] {
        if {[regexp {^(\S+ -> \S+) (.*)$} $line -> pins role]} {
          append arcs "\nviews: $corner model arc $pins, $role:"
        } elseif {[regexp {^\s+(\S+ -> \S+) (\S+)} $line -> edges delay]} {
          append arcs " $edges $delay"
        }
      }
      puts [string trimleft $arcs "\n"]
    }
    puts "views: $corner model etowah_tdi_$corner.lib, sum_valid arrives [latest_arrival sum_valid] ns after clk_smp at the port (20 fF)"
  }

  read-abstract {
    # OpenROAD on the technology LEF, the abstract and a timing model, then the block linked as
    # one instance
    read_lef $::env(TECH_LEF)
    read_lef $out/etowah_tdi.lef
    read_liberty $out/etowah_tdi_slow.lib
    set master ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] { if {[$candidate isBlock]} { set master $candidate } }
    }
    if {$master eq ""} { error "no block macro in [file tail $out/etowah_tdi.lef]" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "views: abstract %s, class %s, %.3f x %.3f um" [$master getName] [$master getType] \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]

    # PINS
    set by_layer {}
    set empty {}
    foreach mterm [$master getMTerms] {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { if {[$box getTechLayer] ne "NULL"} { lappend layers [[$box getTechLayer] getName] } }
      }
      if {![llength $layers]} { lappend empty [$mterm getName] }
      foreach layer [lsort -unique $layers] { dict lappend by_layer "[$mterm getSigType] [$mterm getIoType] $layer" [$mterm getName] }
    }
    if {[llength $empty]} { error "pins without a shape: $empty" }
    dict for {kind names} $by_layer { puts "views: pins [format %-22s $kind] [llength $names]" }

    # OBSTRUCTIONS
    set obstructions {}
    foreach box [$master getObstructions] {
      set rect [format "(%.3f %.3f %.3f %.3f)" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      dict lappend obstructions [[$box getTechLayer] getName] $rect
    }
    if {![dict size $obstructions]} { error "the abstract has no obstructions" }
    set layers_by_shape {}
    dict for {layer rects} $obstructions { dict lappend layers_by_shape [lsort $rects] $layer }
    dict for {rects layers} $layers_by_shape { puts "views: obstructions on [join $layers {, }]: [join $rects {, }] um" }

    # LINK
    set chip [write_wrapper $out/etowah_tdi.v $work/chip.v]
    read_verilog $work/chip.v
    link_design $chip
    set missing {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[$master findMTerm $name] eq "NULL"} { lappend missing $name }
    }
    if {[llength $missing]} { error "netlist ports without a pin in the abstract: $missing" }
    puts "views: [llength [get_ports *]] netlist ports each find a pin of [$master getName]"
  }

  default { error "unknown step $step" }
}
