# BUFFER TREES FOR THE WIDE NETS
# Sourced by the place stage after global placement and before the electrical repair.
#
# The resizer buffers a net that spans the die as chains that follow the net's Steiner tree:
# the sample-domain reset (1,194 pins over 1.9 x 2.3 mm) reached the ring's sum registers
# through about 40 buffer_12 and buffer_16 in series, about 10 ns at the slow corner, and
# scan_en took 145 large buffers (runs/29). Each net named in fanout_tree_nets gets a buffer
# tree instead: its loads are split by location, halving the longer side of each group's
# bounding box at the median, until no group has more than fanout_tree_leaf pins; a buffer at
# each group's centre drives it. The buffers' inputs are then grouped the same way, at most
# fanout_tree_branch a group, level by level, until the net itself drives no more than
# fanout_tree_branch of them. The repair that follows sizes the buffers and adds repeaters on
# the wires between levels.

proc fanout_tree_groups {items limit} {
  # items: {x y pin} in microns; returns a list of groups of items
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [fanout_tree_groups [lrange $sorted $half end] $limit]]
}

proc fanout_tree_pin_items {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "fanout tree: no database pin for [get_full_name $pin]" }
    set inst [$iterm getInst]
    if {![$inst isPlaced]} { error "fanout tree: [$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $pin]
  }
  return $items
}

proc fanout_tree {net_name tag leaf branch leaf_cell branch_cell} {
  set net [get_nets $net_name]
  if {[llength $net] != 1} { error "fanout tree: net $net_name not found" }
  set items [fanout_tree_pin_items $net]
  set pins_at_start [llength $items]
  set limit $leaf
  set cell $leaf_cell
  set level 0
  set count 0
  while {[llength $items] > $branch} {
    incr level
    set next {}
    set index 0
    foreach group [fanout_tree_groups $items $limit] {
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [format %.3f [expr {$x / [llength $group]}]]
      set y [format %.3f [expr {$y / [llength $group]}]]
      # The tool appends a number to each name. A net must not share its buffer's name: a
      # parasitics reader takes the net's nodes (name:index) for pins of the buffer and drops
      # them (STA-1652 on every tree net in runs/31).
      set name ${tag}_tree${level}_${index}_
      set buffer [insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [lmap item $group { lindex $item 2 }] \
        -location [list $x $y] -buffer_name ${name}buf_ -net_name ${name}net_]
      lappend next [list $x $y [get_pins [get_full_name $buffer]/A]]
      incr index
      incr count
    }
    puts "fanout tree: $net_name level $level, [llength $items] pins in $index groups"
    set items $next
    set limit $branch
    set cell $branch_cell
  }
  puts "fanout tree: $net_name, $pins_at_start pins, $count buffers in $level levels, [llength $items] on the net itself"
}

foreach net_name $fanout_tree_nets {
  fanout_tree $net_name [string map {[ _ ] _} $net_name] $fanout_tree_leaf $fanout_tree_branch $fanout_tree_leaf_cell $fanout_tree_branch_cell
}
