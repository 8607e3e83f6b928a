# Trial repair of runs/31: the reset tree of flow/trials/area_reset_tree.tcl was built while
# flow/fanout_trees.tcl gave each buffer and its output net one name, and the route stage's
# parasitics reader then dropped the tree nets' nodes (STA-1652). Each such net takes the
# suffix _net; the layout does not change.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(RENAME_ODB)
set block [[$db getChip] getBlock]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "rename: $renamed nets share a name with an instance and were renamed"
if {!$renamed} { error "rename: no net shares a name with an instance" }
odb::write_db $db $::env(RENAME_ODB)
