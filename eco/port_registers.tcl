# Registers on port paths, and their clock arrival against the mean of the clock's registers.
# A register counts when a path from an input port ends at it or a path to an output port
# starts at it, with the session's case analysis. Clock arrivals are those that the SDC's
# port budgets count from (::clock_arrival, sourced by the SDC).

# Instance names of the registers on port paths: the worst path to each endpoint from the
# input ports, and from each startpoint to the output ports, as the constraints leave them.
# Asynchronous set and reset pins are not counted.
proc port_register_names {} {
  set names {}
  set options {-path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint}
  foreach {side ports} [list endpoint [list -from [all_inputs -no_clocks]] startpoint [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$ports {*}$options] {
      set pin [get_property $path $side]
      # Reset paths end at asynchronous pins; their synchronizers are timed by recovery.
      if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      dict set names [get_full_name $cell] 1
    }
  }
  return [dict keys $names]
}

# {register {corner offset_ns}}: each port register's clock arrival minus the mean arrival of
# every register of the clock, at each corner loaded. ::port_register_clock_pin(register) keeps
# each one's clock pin.
proc port_register_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { error "port_register_offsets: $clock has no propagated arrival" }
  set wanted {}
  foreach register [port_register_names] { dict set wanted $register 1 }
  set offsets {}
  dict for {pin corners} $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $wanted $register]} continue
    set ::port_register_clock_pin($register) $pin
    dict for {corner time} $corners {
      dict set offsets $register $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  if {![dict size $offsets]} { error "port_register_offsets: no port register found on $clock" }
  return $offsets
}
