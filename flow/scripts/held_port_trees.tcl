# HELD PORT TREES
# Case analysis holds scan_en and test_mode in the functional constraints,
# which hides their nets from port buffering and repair, so their trees are
# built here. scan_en reaches every scan flop's SCE pin and every bank clock
# gate's test enable, about 3,300 pins in a partition. Loads are split by
# area into groups of at most eight, the Liberty fanout limit, each driven by
# a buffer at its centre, and the buffers are grouped the same way until one
# root buffer at the port is left. A hardened block's pin gets a branch of
# its own along the east strip and its channel, because the top cannot route
# across a partition.

source $::env(FLOW_DIR)/scripts/path_buffers.tcl

global held_block held_dbu held_count held_prefix
set held_block [ord::get_db_block]
set held_dbu [$held_block getDbUnitsPerMicron]

proc held_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "held port tree: cell $name is not in the libraries"
  }
  return $master
}

# Loads of a net, looking through the buffers that an earlier step may have
# put on it. Those buffers are removed.
proc held_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      $iterm disconnect
      if {$output ne "NULL"} {
        lappend loads {*}[held_loads $output]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Splits items {object x y} in two along the wider side of their box, the
# first part taking whole groups, until every group has at most size items.
proc held_split {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($groups / 2) * $count / $groups}]
  return [concat [held_split [lrange $sorted 0 $first-1] $size] \
    [held_split [lrange $sorted $first end] $size]]
}

proc held_buffer {master x y level} {
  upvar #0 held_block block held_count count held_prefix prefix
  incr count
  set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$count]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${prefix}_${level}_net_$count]
  [$buffer findITerm X] connect $net
  return [list $buffer $net]
}

# One level of the tree: a buffer for each group of items, and the buffers'
# inputs as the items of the next level.
proc held_level {items master level} {
  set inputs {}
  foreach group [held_split $items 8] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    lassign [held_buffer $master $x $y $level] buffer net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend inputs [list [$buffer findITerm A] [expr {int($x)}] [expr {int($y)}]]
  }
  return $inputs
}

proc held_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# One port's tree, its cells and nets named from prefix.
proc held_port_tree {port_name prefix} {
  upvar #0 held_block held_block held_dbu held_dbu held_count held_count held_prefix held_prefix
  set held_count 0
  set held_prefix $prefix

  # LOADS
  set port [$held_block findBTerm $port_name]
  set port_net [$port getNet]
  set loads [held_loads $port_net]
  set block_pins {}
  set items {}
  foreach iterm $loads {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend block_pins $iterm
    } else {
      lappend items [list $iterm {*}[held_location $iterm]]
    }
  }
  puts "Tree of $port_name: [llength $items] cell loads, [llength $block_pins] block pins"

  # LEVELS
  # Leaf buffers drive eight pins within a few rows; each level above drives
  # eight buffers spread wider, so the cell grows with the level.
  set masters [list sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8]
  set level 1
  while {[llength $items] > 8} {
    set master [held_master [lindex $masters [expr {min($level, 3) - 1}]]]
    set items [held_level $items $master L$level]
    puts "Tree of $port_name: level $level, [llength $items] buffers"
    incr level
  }

  # ROOT
  lassign [[lindex [$port getBPins] 0] getBoxes] pin_box
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root [odb::dbInst_create $held_block [held_master sg13g2_buf_16] ${prefix}_root]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set root_net [odb::dbNet_create $held_block ${prefix}_root_net]
  [$root findITerm X] connect $root_net
  foreach item $items {
    [lindex $item 0] connect $root_net
  }

  # BLOCK BRANCHES
  # From the port along the north edge to the east strip, down the strip and
  # along the channel above the block to its pin, buffered every 600 um.
  set die [$held_block getDieArea]
  set strip_x [expr {[$die xMax] - int(30.0 * $held_dbu)}]
  set spacing [expr {600.0 * $held_dbu}]
  foreach iterm $block_pins {
    set inst [$iterm getInst]
    lassign [held_location $iterm] x y
    set channel_y [expr {[[$inst getBBox] yMax] + int(13.0 * $held_dbu)}]
    lassign [path_buffers ${prefix}_[$inst getName] $root_net \
      [list [list $root_x $root_y] [list $strip_x $root_y] [list $strip_x $channel_y] [list $x $channel_y] [list $x $y]] \
      [held_master sg13g2_buf_8] $spacing 0.5] net count
    $iterm connect $net
    puts "Tree of $port_name: branch to [$inst getName], $count buffers"
  }
}

held_port_tree scan_en scan_enable
if {[info exists ::env(HELD_PORT_TREES)]} {
  foreach port $::env(HELD_PORT_TREES) {
    held_port_tree $port $port
  }
}
