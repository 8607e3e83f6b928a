read_db $::env(SCAN_ODB)

# Taps, fill and decaps carry no signal and the taps have no Liberty view, so every cell
# without a signal pin is left out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
  }
  if {!$signal} { lappend physical $name }
}
puts "netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
