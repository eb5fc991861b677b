# SPARE LOADS
# A spare flip-flop joins the functional reset and scan_en by a metal change
# only if a net of each has a free load (fewer than 8, Liberty's fanout
# limit) near its island. Only 924 of the 3,300 flip-flops have a reset, so
# where no such net comes within SPARE_LOAD_REACH um of a full island's
# flip-flop, a buffer is placed at the island on the nearest net, and that
# net's load nearest the island moves behind it. The nearest net keeps its
# load count and the buffer's own net has a single load. Only functional nets
# and flip-flop loads are taken, so that buffers never chain from island to
# island. On the final database (SPARE_LOADS_FINAL) the record is only
# written again, and an island without its free loads is reported, for the
# spare-field check to judge.

set block [ord::get_db_block]
set ::spare_units [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_LOAD_REACH) * $::spare_units}]

proc spare_loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Nets into functional flip-flop resets behind the reset synchronizer, and
# nets into scan enables of flip-flops and clock gates. The raw reset port's
# net and the synchronizer's own resets are not candidates.
proc spare_candidate_nets {} {
  set nets [dict create reset {} scan_en {}]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL RESET SCAN} || [llength [$net getBTerms]] || [spare_driven_by_tie $net]} {
      continue
    }
    set reset 0
    set scan 0
    set raw 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match u_reset_sync* [$inst getName]]} {
        set raw 1
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "RESET_B"} {
        set reset 1
      } elseif {$pin eq "SCE" && [regexp {^sg13g2_(sdf|slgcp)} $master]} {
        set scan 1
      }
    }
    if {$reset && !$raw} {
      dict lappend nets reset $net
    }
    if {$scan} {
      dict lappend nets scan_en $net
    }
  }
  return $nets
}

proc spare_nearest {nets x y free_only} {
  set best {}
  foreach net $nets {
    if {$free_only && [spare_loads_of $net] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [spare_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  return $best
}

if {![info exists ::spare_split_count]} {
  set ::spare_split_count 0
}
proc spare_split {net x y kind} {
  set block [ord::get_db_block]
  set nearest {}
  foreach flops_only {1 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]
          || ($flops_only && ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]])} {
        continue
      }
      lassign [spare_centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $iterm $distance]
      }
    }
    if {$nearest ne ""} {
      break
    }
  }
  if {$nearest eq ""} {
    return ""
  }
  incr ::spare_split_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] spare_load_${kind}_$::spare_split_count]
  set new_net [odb::dbNet_create $block spare_load_${kind}_net_$::spare_split_count]
  $new_net setSigType [$net getSigType]
  set load [lindex $nearest 0]
  $load disconnect
  $load connect $new_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net

  # global_connect passes over dont_touch cells, so the supplies are joined
  # here.
  foreach iterm [$buffer getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {$type eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }

  # Repair after the tree rebuffered these nets in run r5, which left
  # islands without a reset pin in reach, so they are kept from the resizer.
  $buffer setDoNotTouch 1
  $new_net setDoNotTouch 1

  return $new_net
}

# ISLANDS
set records {}
set source [open $::env(RESULTS_DIR)/spare_islands.csv]
gets $source
set islands {}
while {[gets $source line] >= 0} {
  lappend islands [lindex [split $line ,] 0]
}
close $source

# Nets are split from 80% of the reach, since legalization and repair can
# move a load by a few microns.
set split_reach [expr {0.8 * $reach}]
set candidates [spare_candidate_nets]
set splits 0
foreach island $islands {
  lassign [spare_centre [$block findInst spare_${island}_ff]] fx fy
  foreach kind {reset scan_en} {
    set found [spare_nearest [dict get $candidates $kind] $fx $fy 1]
    if {($found eq "" || [lindex $found 1] > $reach) && [info exists ::env(SPARE_LOADS_FINAL)]} {
      puts "SPARE: island $island has no free $kind load within $::env(SPARE_LOAD_REACH) um"
      if {$found eq ""} {
        continue
      }
    } elseif {![info exists ::env(SPARE_LOADS_FINAL)] && ($found eq "" || [lindex $found 1] > $split_reach)} {
      # A net whose only loads are kept buffers cannot give one up, so the
      # next nearest is tried.
      set functional [lmap name [lsearch -all -inline -not -glob [lmap net [dict get $candidates $kind] {$net getName}] spare_load_*] {$block findNet $name}]
      set new_net ""
      while {$new_net eq ""} {
        set any [spare_nearest $functional $fx $fy 0]
        if {$any eq ""} {
          error "SPARE: no $kind net in the partition with a load to move"
        }
        set new_net [spare_split [lindex $any 0] $fx $fy $kind]
        set functional [lsearch -all -inline -not -exact $functional [lindex $any 0]]
      }
      dict lappend candidates $kind $new_net
      incr splits
      set found [spare_nearest [dict get $candidates $kind] $fx $fy 1]
    }
    lassign $found net distance
    lappend records [list $island $kind clk_core [$net getName] [spare_loads_of $net] [expr {$distance / double($::spare_units)}]]
  }
}
puts "SPARE: $splits reset and scan enable nets split for free loads"
if {$splits} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement
}

# Nearest clock leaf with a free load, for the record. An island without one
# in reach drives its flip-flop's clock from its own BUF4.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
}
set load_file [open $::env(RESULTS_DIR)/spare_loads.csv w]
puts $load_file "island,kind,clock,net,loads,distance_um"
foreach island $islands {
  lassign [spare_centre [$block findInst spare_${island}_ff]] fx fy
  set leaf [spare_nearest $leaves $fx $fy 1]
  if {$leaf ne ""} {
    lassign $leaf net distance
    puts $load_file [format "%s,clock,clk_core,%s,%d,%.1f" $island [$net getName] [spare_loads_of $net] [expr {$distance / double($::spare_units)}]]
  }
  foreach record $records {
    if {[lindex $record 0] eq $island} {
      puts $load_file [format "%s,%s,%s,%s,%d,%.1f" {*}$record]
    }
  }
}
close $load_file
