# CLOCK TRUNK AND PARTITION BRANCHES
# The tree builder placed its trunk buffers on straight lines from the
# mid-height clk_core pin to the band, and legalization put them in channels
# on both sides of a partition. The router then went round the partition, and
# two trunk wires that read 0.3 ns at placement read 1.5 ns at global route.
# The trunk to the band's own tree and one branch for each partition clock pin
# are therefore built here along the west strip and the channels, where the
# placement estimate and the route agree. Every partition pin is then brought
# to the top's register mean less the partition's mean register latency, by
# buffers in front of it, and where the farthest partition is later than that,
# the top's registers are delayed instead.
# The hook is sourced inside a procedure, so the values that build_branch
# reads are global.
global block buffer_master spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set spacing [expr {$::env(CLOCK_MAX_WIRE_LENGTH) * $dbu}]
set strip_x [expr {int(27.0 * $dbu)}]

set view [open $::env(PARTITION_LATENCY)]
set partition_latency [string trim [read $view]]
close $view

proc partition_clock_arrival {name} {
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk_core]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $found clk_core slow] * 1e9}]
}

# Buffers along a path of corner points, every CLOCK_MAX_WIRE_LENGTH, from a
# net to a pin.
source $::env(FLOW_DIR)/scripts/path_buffers.tcl
proc build_branch {name net points iterm} {
  upvar #0 buffer_master master spacing spacing
  lassign [path_buffers $name $net $points $master $spacing 0] net count
  $iterm connect $net
  return $count
}

# Buffers of the old trunk that drive nothing any more.
proc remove_dead_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      remove_dead_buffers $output
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
    }
  }
}

# TRUNK
set port_net [[$block findBTerm clk_core] getNet]
set tree_root [$block findInst clkbuf_0_clk_core]
if {$tree_root eq "NULL"} {
  error "clock trunk: the band's tree has no clkbuf_0_clk_core"
}
set tree_input [$tree_root findITerm A]
$tree_input disconnect
remove_dead_buffers $port_net

lassign [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] pin_box
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root [odb::dbInst_create $block $buffer_master clock_root]
$root setLocation $strip_x $pin_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block clock_root_net]
[$root findITerm X] connect $root_net

lassign [$tree_input getAvgXY] found tree_x tree_y
set band_y [expr {[[[$block findInst u_part0] getBBox] yMax] + int(40.0 * $dbu)}]
set count [build_branch clock_trunk $root_net \
  [list [list $strip_x $pin_y] [list $strip_x $band_y] [list $tree_x $band_y] [list $tree_x $tree_y]] $tree_input]
puts "Clock trunk: $count buffers"

# BRANCHES
foreach name $::partition_clock_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk_core]
  lassign [$iterm getAvgXY] found x y
  set channel_y [expr {[[$inst getBBox] yMax] + int(13.0 * $dbu)}]
  set count [build_branch ${name}_clock $root_net \
    [list [list $strip_x $pin_y] [list $strip_x $channel_y] [list $x $channel_y]] $iterm]
  puts "Clock branch to $name: $count buffers"
}
detailed_placement
estimate_parasitics -placement

# BALANCE
set mean [mean_clock_arrival clk_core slow]
set latest 0.0
foreach name $::partition_clock_pins {
  set latest [expr {max($latest, [partition_clock_arrival $name])}]
}

set added 0
while {$latest + $partition_latency - $mean > 0.05 && $added < 16} {
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins clock_trunk_1/A] \
    -location [list [expr {$strip_x / double($dbu)}] [expr {$pin_y / double($dbu) + 4.0}]] \
    -buffer_name top_clock_delay_$added -net_name top_clock_delay_net
  incr added
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core slow]
}
puts [format "Top registers delayed by %d buffers" $added]

set target [expr {max($latest, $mean - $partition_latency)}]
puts [format "Partition clocks: register mean %.3f ns, partition latency %.3f ns, target %.3f ns" \
  $mean $partition_latency $target]
foreach name [lsort $::partition_clock_pins] {
  set arrival [partition_clock_arrival $name]
  set before $arrival
  set added 0
  lassign [[[$block findInst $name] findITerm clk_core] getAvgXY] found x y
  while {$target - $arrival > 0.04 && $added < 24} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/clk_core] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 8.0}]] \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_net
    incr added
    estimate_parasitics -placement
    set arrival [partition_clock_arrival $name]
  }
  puts [format "  %s: %.3f ns to %.3f ns with %d buffers" $name $before $arrival $added]
}
detailed_placement
estimate_parasitics -placement
