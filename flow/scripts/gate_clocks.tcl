# GATED REGISTER GROUPS
# The tree builder hangs every clock gate on a tree of its own from the root
# and then pads the register tree with delay buffers to balance the gated
# branches, which put release 2.0's 35 small groups 0.37 ns later on average
# than release 1.3, whose top is balanced to the partition's mean register
# latency. The gates of groups of at most GATE_TREE_SINKS flip-flops are
# therefore taken off the tree before it is built. Afterwards each gate moves
# to the centre of its flip-flops, drives them through sg13g2_buf_4 leaves of
# at most eight, and hangs through a buffer of its own on the branch of the
# register tree whose arrival brings its flip-flops closest to
# GATE_TARGET_OFFSET ahead of the register mean.

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc detach_gate_clocks {} {
  set ::gate_clock_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || [llength [gate_sinks $output]] > $::env(GATE_TREE_SINKS)} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    dict set ::gate_clock_nets [$inst getName] [[$clock_pin getNet] getName]
    $clock_pin disconnect
  }
  puts "Clock gates taken off the tree: [dict size $::gate_clock_nets]"
}

# Arrivals are read from the timer's paths, which a slack query brings up to
# date after the netlist changed.
proc gate_mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [slow_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc build_gate_trees {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
  set ::gate_flops [dict create]
  dict for {name net_name} $::gate_clock_nets {
    set gate [$block findInst $name]
    set output [[$gate findITerm GCLK] getNet]
    set items {}
    set xs 0
    set ys 0
    foreach iterm [gate_sinks $output] {
      lassign [held_location $iterm] x y
      lappend items [list $iterm $x $y]
      incr xs $x
      incr ys $y
    }
    set count [llength $items]
    $gate setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $gate setPlacementStatus PLACED

    set leaf 0
    foreach group [held_split $items 8] {
      incr leaf
      set gx 0
      set gy 0
      foreach item $group {
        incr gx [lindex $item 1]
        incr gy [lindex $item 2]
      }
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_${leaf}_[string map {. _ \\ {} [ _ ] _} $name]]
      $buffer setLocation [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block [$buffer getName]_net]
      $net setSigType CLOCK
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $output
    }

    # The gate cell has the kit's weakest drive. Run r4 put up to 114 fF of
    # leaf wiring on it, which gave a 0.7 ns slew and left groups 0.35 ns
    # later than the placement estimate, so a gate with more than one leaf
    # drives them through a buffer beside it.
    if {$leaf > 1} {
      set driver [odb::dbInst_create $block $driver_master clkbuf_gate_drive_[string map {. _ \\ {} [ _ ] _} $name]]
      $driver setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      $driver setPlacementStatus PLACED
      set drive_net [odb::dbNet_create $block [$driver getName]_net]
      $drive_net setSigType CLOCK
      set gate_output [$gate findITerm GCLK]
      $gate_output disconnect
      $gate_output connect $drive_net
      [$driver findITerm A] connect $drive_net
      [$driver findITerm X] connect $output
    }
    dict set ::gate_flops $name [lmap item $items {lindex $item 0}]
  }
}

# Nets of the tree below a net, each with its driver's place.
proc gate_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[gate_tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc attach_gate_clocks {} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk_core slow]
  set target [expr {$mean - $::env(GATE_TARGET_OFFSET)}]
  puts [format "Clock gates: register mean %.3f ns, target %.3f ns" $mean $target]

  # Candidate branches: every net of the register tree with a free load, at
  # its driver's arrival and place.
  set candidates {}
  set roots [lsort -unique [dict values $::gate_clock_nets]]
  foreach root_name $roots {
    foreach net [gate_tree_nets [$block findNet $root_name]] {
      set driver [clock_tree_driver $net]
      if {$driver eq "" || [llength [gate_sinks $net]] >= 8} {
        continue
      }
      set arrival [slow_arrival $driver]
      if {$arrival eq ""} {
        continue
      }
      lassign [held_location $driver] x y
      lappend candidates [list $net $arrival $x $y]
    }
  }
  set attached [dict create]
  set ::gate_taps [dict create]

  dict for {name net_name} $::gate_clock_nets {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set root [$block findNet $net_name]
    lassign [held_location $clock_pin] gate_x gate_y

    # The gate and its leaves add a fixed delay, measured from the leaf net
    # of the nearest register.
    set best ""
    foreach sink [clock_tree_sinks $root {}] {
      lassign $sink iterm path
      lassign [held_location $iterm] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $path end]]
      }
    }
    if {$best eq ""} {
      error "clock gates: no register below $net_name for $name"
    }
    # Each gate hangs on the tree through a buffer of its own beside the
    # branch's driver, so that the wire to the gate does not load the branch.
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] \
      clkbuf_gate_tap_[string map {. _ \\ {} [ _ ] _} $name]]
    set tap_net [odb::dbNet_create $block [$tap getName]_net]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    $clock_pin connect $tap_net
    set leaf_net [lindex $best 1]
    set leaf_driver [clock_tree_driver $leaf_net]
    lassign [held_location $leaf_driver] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $leaf_net
    estimate_parasitics -placement
    set through [expr {[gate_mean_arrival [dict get $::gate_flops $name]] - [slow_arrival $leaf_driver]}]
    [$tap findITerm A] disconnect

    # The branch whose arrival brings the flip-flops closest to the target,
    # counting 0.05 ns for each 100 um of wire to the gate and for
    # each gate already on the branch.
    set choice ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set taken [expr {[dict exists $attached [$net getName]] ? [dict get $attached [$net getName]] : 0}]
      if {[llength [gate_sinks $net]] >= 8} {
        continue
      }
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron])}]
      set cost [expr {abs($arrival + $through - $target) + 0.0002 * $distance + 0.03 * $taken}]
      if {$choice eq "" || $cost < [lindex $choice 1]} {
        set choice [list $net $cost [expr {$arrival + $through}] $distance]
      }
    }
    if {$choice eq ""} {
      error "clock gates: no branch with a free load for $name"
    }
    lassign $choice net cost expected distance
    lassign [held_location [clock_tree_driver $net]] x y
    $tap setLocation $x $y
    [$tap findITerm A] connect $net
    dict incr attached [$net getName]
    dict set ::gate_taps $name [list $tap $net $through]
    puts [format "  %s: %d flip-flops on %s, %.0f um away, expected mean %.3f ns" $name \
      [llength [dict get $::gate_flops $name]] [$net getName] $distance $expected]
  }
  estimate_parasitics -placement

  # FURTHER ROUNDS
  # The gates' loads move the branches, so each group is timed again. One
  # that missed its target by more than 0.05 ns moves to a branch within
  # 300 um of its gate, where the wire and so its measured delay stay about
  # the same, if that branch brings it at least 0.03 ns closer. A moved group is
  # timed again in the next round, since its wire to the gate changed. Four
  # rounds.
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    dict for {name tap_entry} $::gate_taps {
      lassign $tap_entry tap net through
      set actual [gate_mean_arrival [dict get $::gate_flops $name]]
      set driver_arrival [slow_arrival [clock_tree_driver $net]]
      if {$actual eq "" || $driver_arrival eq "" || abs($actual - $target) <= 0.05} {
        continue
      }
      set through [expr {$actual - $driver_arrival}]
      lassign [held_location [[$block findInst $name] findITerm CLK]] gate_x gate_y
      set choice [list $net [expr {abs($actual - $target)}] $actual]
      foreach candidate $candidates {
        set candidate_net [lindex $candidate 0]
        if {$candidate_net eq $net || [llength [gate_sinks $candidate_net]] >= 8} {
          continue
        }
        lassign [held_location [clock_tree_driver $candidate_net]] x y
        if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu) > 300.0} {
          continue
        }
        set expected [expr {[slow_arrival [clock_tree_driver $candidate_net]] + $through}]
        if {abs($expected - $target) < [lindex $choice 1] - 0.03} {
          set choice [list $candidate_net [expr {abs($expected - $target)}] $expected]
        }
      }
      lassign $choice best_net error expected
      if {$best_net eq $net} {
        continue
      }
      [$tap findITerm A] disconnect
      lassign [held_location [clock_tree_driver $best_net]] x y
      $tap setLocation $x $y
      [$tap findITerm A] connect $best_net
      dict set ::gate_taps $name [list $tap $best_net $through]
      incr moved
      puts [format "  %s: measured %.3f ns, moved to %s, expected %.3f ns" $name $actual \
        [$best_net getName] $expected]
    }
    puts "Clock gates moved in round $round: $moved"
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
}
