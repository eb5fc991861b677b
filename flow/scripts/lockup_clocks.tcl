# LOCKUP LATCH CLOCKS
# The tree builder clusters the lockup latches by place, so that all eight
# of a partition shared one leaf beside the scan outputs, apart from their
# segments. Each latch is moved beside the last flop of its segment and
# clocked from that flop's leaf net, or, where the leaf already drives eight
# pins, from a copy of the leaf buffer on the same branch. The latch then
# drives the long wire to the scan output, which took 0.89 ns from its weak
# output at the slow corner (run p37), so a buffer beside it drives the wire.

source $::env(FLOW_DIR)/scripts/sram_clocks.tcl

global lockup_block
set lockup_block [ord::get_db_block]

# The flop whose output reaches a net, through buffers.
proc lockup_last_flop {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_tree_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc lockup_sinks {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set moved 0
foreach latch [$lockup_block getInsts] {
  if {![string match scan_lockup_* [$latch getName]] || ![string match sg13g2_dl* [[$latch getMaster] getName]]} {
    continue
  }
  set flop [lockup_last_flop [[$latch findITerm D] getNet]]
  if {$flop eq ""} {
    error "lockup clocks: no flop drives [$latch getName]"
  }
  set leaf [[$flop findITerm CLK] getNet]
  set leaf_driver [clock_tree_driver $leaf]
  if {$leaf_driver eq ""} {
    error "lockup clocks: the clock net of [$flop getName] has no driver"
  }

  # the latch beside the flop, its reset tie beside the latch
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  foreach iterm [[[$latch findITerm RESET_B] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setLocation $x $y
    }
  }

  set gate [$latch findITerm GATE_N]
  set old [$gate getNet]
  $gate disconnect
  if {[lockup_sinks $leaf] < 8} {
    $gate connect $leaf
    set source [[$leaf_driver getInst] getName]
  } else {
    # behind a bank clock gate, the buffer above the gate (the gate is open
    # in shift, because its test enable is scan_en)
    set buffer [$leaf_driver getInst]
    if {[string match sg13g2_*lgcp* [[$buffer getMaster] getName]]} {
      set buffer [[clock_tree_driver [[$buffer findITerm CLK] getNet]] getInst]
    }
    if {![regexp {^sg13g2_(buf|clkbuf)} [[$buffer getMaster] getName]]} {
      error "lockup clocks: the branch of [$flop getName] is driven by [[$buffer getMaster] getName]"
    }
    set copy [odb::dbInst_create $lockup_block [$buffer getMaster] [$latch getName]_clock]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set net [odb::dbNet_create $lockup_block [$latch getName]_clock_net]
    [$copy findITerm X] connect $net
    $gate connect $net
    set source "copy of [$buffer getName]"
  }
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }

  # output buffer
  set output [$latch findITerm Q]
  set wire [$output getNet]
  set local [odb::dbNet_create $lockup_block [$latch getName]_q_local]
  $output disconnect
  $output connect $local
  set driver [odb::dbInst_create $lockup_block [[ord::get_db] findMaster sg13g2_buf_8] [$latch getName]_drive]
  [$driver findITerm A] connect $local
  [$driver findITerm X] connect $wire
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "Lockup clocks: [$latch getName] after [$flop getName], clocked by $source"
  incr moved
}
puts "Lockup clocks: $moved latches"
