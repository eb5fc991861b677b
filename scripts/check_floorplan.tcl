# DESIGN and ODB name the level and its database. A database whose name
# contains "final" is held to the final utilization band.
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tone_partition"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/$design/results/3_place.odb"}]
set failures 0

proc check {name measured limit ok} {
  global failures
  if {$ok eq "info"} {
    set verdict INFO
  } elseif {$ok} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%-26s %-36s %-34s %s" $name $measured $limit $verdict]
}

proc finish {} {
  global failures
  if {$failures == 0} {
    puts "FLOORPLAN PASS"
    exit 0
  }
  puts "FLOORPLAN FAIL: $failures checks"
  exit 1
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Last assignment of a make variable in the design's config.mk, else in common.mk.
proc flow_setting {variable} {
  global design
  foreach file [list flow/$design/config.mk flow/common.mk] {
    if {![file readable $file]} {
      continue
    }
    set value ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp "^\\s*(?:export\\s+)?$variable\\s*\[:?\]?=(.*)$" $line -> found]} {
        set value [string trim $found]
      }
    }
    close $channel
    if {$value ne ""} {
      return $value
    }
  }
  return ""
}

# Die edge that a port's pins touch, or "inside" and "several".
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  if {$sides eq ""} {
    return inside
  }
  if {[llength $sides] > 1} {
    return several
  }
  return $sides
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Ports against the edge their name pattern requires, first match wins.
proc check_pin_sides {rules} {
  set wrong {}
  set unmatched {}
  set count 0
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $rules {
      if {[regexp $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq ""} {
      lappend unmatched $name
      continue
    }
    incr count
    set side [port_side $bterm]
    if {$side ne $wanted} {
      lappend wrong "$name:$side"
    }
  }
  check pin_sides "$count ports, [llength $wrong] wrong" "all on their edge" [expr {$wrong eq ""}]
  foreach item [lrange $wrong 0 9] {
    puts "    wrong edge $item"
  }
  return $unmatched
}

proc is_filler {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {fill|decap|tap} $name]}]
}

# Count and area of the standard cells, fill and decap aside, and of those
# among them named spare_*.
proc cell_areas {} {
  set cells 0
  set area 0.0
  set spare_cells 0
  set spare_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_filler $master]} {
      continue
    }
    set cell [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell}]
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $cell}]
    }
  }
  return [list $cells $area $spare_cells $spare_area]
}

# Next chain element fed by a net: a scan flop's SCD, a lockup latch, a block's
# scan input or a scan output port, looking through buffers and inverters.
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[regexp {^sg13g2_dl[lh]} $master] && $pin eq "D"} {
      return [list latch $inst]
    }
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {^scan_in\[(\d+)\]} $pin -> bit]} {
      return [list block $inst $bit]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth < 32} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set found [chain_next [$output getNet] [expr {$depth + 1}]]
            if {$found ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Follows each scan_in port to its scan_out port and returns, for each chain,
# its name, length in flops, end and flops, or "" when no scan input reaches a
# scan pin yet.
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set stitched 0
  foreach bterm [lsort -dictionary -index 1 [lmap b [$block getBTerms] {list $b [$b getName]}]] {
    lassign $bterm bterm name
    if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set end "open"
    set visited [dict create]
    while {$net ne "NULL"} {
      set found [chain_next $net 0]
      if {$found eq ""} {
        break
      }
      lassign $found kind object bit
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {[dict exists $visited $object]} {
        set end "loop"
        break
      }
      dict set visited $object 1
      switch $kind {
        flop {
          lappend flops $object
          set net [output_net $object Q]
        }
        latch {
          set net [output_net $object Q]
        }
        block {
          set net [output_net $object "scan_out\[$bit\]"]
        }
      }
    }
    if {$flops ne "" || $end ne "open"} {
      incr stitched
    }
    lappend chains [list $name [llength $flops] $end $flops]
  }
  if {$stitched == 0} {
    return ""
  }
  return $chains
}

# A net whose only drivers are tie cells, with no port on it.
proc is_tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers > 0}]
}

proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Why a flop off the chains is not an unused spare, or "" when its clock is on
# a tie net and no output has a load.
proc spare_fault {inst} {
  set faults {}
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    lappend faults "CLK open"
  } elseif {![is_tie_net [$clock getNet]]} {
    lappend faults "CLK on [[$clock getNet] getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set loads [load_count [$iterm getNet]]
      if {$loads > 0} {
        lappend faults "[[$iterm getMTerm] getName] drives $loads loads"
      }
    }
  }
  return [join $faults ", "]
}

proc check_scan {final} {
  set flops {}
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
    } elseif {[string match sg13g2_df* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  set count [expr {[llength $flops] + [llength $plain]}]
  check scan_flops "[llength $plain] of $count not scan" "0" [expr {$count > 0 && $plain eq ""}]
  foreach item [lrange $plain 0 9] {
    puts "    plain flop $item"
  }

  # Chains are stitched late in the flow, so an unstitched design fails only at
  # the final database.
  set chains [trace_chains]
  if {$chains eq ""} {
    check scan_chains "not stitched" "stitched at final" [expr {$final ? 0 : "info"}]
    return
  }
  set chained [dict create]
  set broken 0
  foreach chain $chains {
    lassign $chain name length end members
    foreach inst $members {
      dict set chained $inst 1
    }
    set ok [regexp {^scan_out} $end]
    if {!$ok} {
      incr broken
    }
    check "chain $name" "$length flops to $end" "ends at scan_out" $ok
  }

  # FLOPS OFF THE CHAINS
  # Only an unused spare may stay off the chains, and it is known by its tied
  # clock and unloaded output, never by its name. A used spare left off the
  # chains fails like any functional flop.
  set spares {}
  set stray {}
  foreach inst $flops {
    if {[dict exists $chained $inst]} {
      continue
    }
    set fault [spare_fault $inst]
    if {$fault eq ""} {
      lappend spares [$inst getName]
    } else {
      lappend stray "[$inst getName] ([[$inst getMaster] getName]): $fault"
    }
  }
  check spare_flops "[llength $spares] off the chains" "clock tied, output unloaded" info
  foreach name [lsort -dictionary $spares] {
    puts "    unused spare $name"
  }
  check chain_coverage "[dict size $chained] of [llength $flops] scan flops" \
    "every one but unused spares" [expr {$stray eq "" && $broken == 0}]
  foreach item [lrange $stray 0 9] {
    puts "    off the chains $item"
  }
  if {[llength $stray] > 10} {
    puts "    and [expr {[llength $stray] - 10}] more off the chains"
  }
}

# SETUP
if {![file readable $odb_file]} {
  check database $odb_file "readable" 0
  finish
}
if {[catch {read_db $odb_file} message]} {
  check database $odb_file "readable" 0
  puts "    $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  check database "block [expr {$block eq "NULL" ? "none" : [$block getName]}]" $design 0
  finish
}
set final [regexp {final} [file tail $odb_file]]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Checking $design in $odb_file"

if {[catch {
  if {$design eq "tone_partition"} {

    # SRAMS
    set srams {}
    set sram_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams $inst
        set sram_area [expr {$sram_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
      }
    }
    set masters [lsort -unique [lmap inst $srams {[$inst getMaster] getName}]]
    check sram_count "[llength $srams] x $masters" "4 x RM_IHPSG13_1P_256x64_c2_bm_bist" \
      [expr {[llength $srams] == 4 && $masters eq "RM_IHPSG13_1P_256x64_c2_bm_bist"}]

    # Even lines (bank 0) in the north row facing south, odd lines (bank 1) in
    # the south row, mirrored so that their pins face north.
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set coefficient_east {}
    set error_west {}
    foreach inst $srams {
      set name [$inst getName]
      set box [$inst getBBox]
      if {![regexp {bank[^0-9]*([01])} $name -> bank] || ![regexp {(coef|error)} $name -> kind]} {
        check "sram [$inst getName]" "unknown bank" "coef or error, bank 0 or 1" 0
        continue
      }
      set orientation [$inst getOrient]
      set north [expr {[$box yMin] >= $middle}]
      set south [expr {[$box yMax] <= $middle}]
      if {$bank == 0} {
        set ok [expr {$north && $orientation eq "R0"}]
        set wanted "north half, R0"
      } else {
        set ok [expr {$south && $orientation eq "MX"}]
        set wanted "south half, MX"
      }
      set half [expr {$north ? "north" : ($south ? "south" : "middle")}]
      check "sram $kind$bank" "$half half, $orientation" $wanted $ok

      set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
        && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
      check "sram $kind$bank core" [box_text $box] "inside core" $inside

      if {$kind eq "coef"} {
        lappend coefficient_east [$box xMax]
      } else {
        lappend error_west [$box xMin]
      }
    }
    if {$coefficient_east ne "" && $error_west ne ""} {
      set gap [microns [expr {[tcl::mathfunc::min {*}$error_west] - [tcl::mathfunc::max {*}$coefficient_east]}]]
      check sram_columns [format "gap %.2f um" $gap] "coefficient west of error" [expr {$gap > 0}]
    } else {
      check sram_columns "banks missing" "coefficient west of error" 0
    }

    # KEEP-OUTS
    # The floorplan keeps cells 10 um off the pin edge of each SRAM for the
    # fan-out of its signal pins, and 5 um off its other edges. These are the
    # figures we hold the placed design to. Global placement is not yet legal
    # and lets cells straddle the blockage edges, so there it is only reported.
    set pin_edge_keepout 10.0
    set other_keepout 5.0
    set legal [expr {![regexp {_gp} [file tail $odb_file]]}]
    set intruders {}
    set deepest 0
    foreach sram $srams {
      set box [$sram getBBox]
      set margin [expr {round($other_keepout * [$block getDbUnitsPerMicron])}]
      set pin_margin [expr {round($pin_edge_keepout * [$block getDbUnitsPerMicron])}]
      set left [expr {[$box xMin] - $margin}]
      set right [expr {[$box xMax] + $margin}]
      if {[$sram getOrient] eq "MX"} {
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $pin_margin}]
      } else {
        set bottom [expr {[$box yMin] - $pin_margin}]
        set top [expr {[$box yMax] + $margin}]
      }
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [is_filler $master] || ![$inst isPlaced]} {
          continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
          lappend intruders "[$inst getName] near [$sram getName]"
          set depth [tcl::mathfunc::min [expr {[$cell xMax] - $left}] [expr {$right - [$cell xMin]}] \
            [expr {[$cell yMax] - $bottom}] [expr {$top - [$cell yMin]}]]
          set deepest [tcl::mathfunc::max $deepest $depth]
        }
      }
    }
    check sram_keepout [format "%d cells inside, deepest %.2f um" [llength $intruders] [microns $deepest]] \
      "0 (${pin_edge_keepout} um pin edge, ${other_keepout} um)" [expr {$legal ? $intruders eq "" : "info"}]
    foreach item [lrange $intruders 0 9] {
      puts "    $item"
    }

    # UTILIZATION
    # Placement comes before the clock tree and repair, which add about a fifth
    # to the cell area, so the placed band reaches below the final target of 53%.
    # The final database may miss 53% by three points, because the outline is
    # fixed from the first synthesis. Spare cells count toward the band, and
    # the figure without them is reported beside it.
    if {$final} {
      set utilization_band {50.0 56.0}
    } else {
      set utilization_band {45.0 56.0}
    }
    lassign [cell_areas] cells cell_area spare_cells spare_area
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
    lassign $utilization_band low high
    check utilization [format "%.1f%% (%d cells, %.0f um2)" $utilization $cells $cell_area] \
      "$low..$high%" [expr {$cells > 0 && $utilization >= $low && $utilization <= $high}]
    set functional_area [expr {$cell_area - $spare_area}]
    check utilization_without_spares [format "%.1f%% (%d cells, %.0f um2)" \
      [expr {100.0 * $functional_area / ($core_area - $sram_area)}] [expr {$cells - $spare_cells}] $functional_area] \
      [format "spares %d cells, %.0f um2" $spare_cells $spare_area] info

    # PINS
    set unmatched [check_pin_sides {
      {^tin_}                       west
      {^tout_}                      east
      {^dn_.*_in(\[|$)}             north
      {^up_.*_out(\[|$)}            north
      {^pos_}                       north
      {^(clk_core|rst_core_n)$}     north
      {^(scan_in|scan_en|test_mode)} north
      {^dn_.*_out(\[|$)}            south
      {^up_.*_in(\[|$)}             south
      {^scan_out}                   south
    }]
    check pin_names "[llength $unmatched] without an edge rule" "0" [expr {$unmatched eq ""}]
    foreach name [lrange $unmatched 0 9] {
      puts "    no rule for $name"
    }

    # ROUTING LAYERS
    set top_level [[[$block getTech] findLayer Metal5] getRoutingLevel]
    set high_pins {}
    foreach bterm [signal_ports] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high_pins "[$bterm getName]:[$layer getName]"
          }
        }
      }
    }
    check pin_layers "[llength $high_pins] above Metal5" "0" [expr {$high_pins eq ""}]

    set max_layer [flow_setting MAX_ROUTING_LAYER]
    check max_routing_layer [expr {$max_layer eq "" ? "unset" : $max_layer}] "Metal5" \
      [expr {$max_layer eq "Metal5"}]

    set strap_layers {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
            lappend strap_layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set strap_layers [lsort -unique $strap_layers]
    check grid_straps [expr {$strap_layers eq "" ? "none" : [join $strap_layers ,]}] "Metal5,TopMetal1" \
      [expr {$strap_layers eq {Metal5 TopMetal1}}]

    # SCAN
    check_scan $final

  } elseif {$design eq "symbol_aligner"} {

    # PARTITIONS
    # West and east strips of about 50 um hold the port buffers, the clock trunk
    # and the NCO route. A partition may stop short of the die by up to 55 um,
    # which leaves room for rounding the strips to the site grid.
    set edge_strip 55.0
    set channel_limit 30.0
    set partitions {}
    foreach index {0 1 2 3} {
      set inst [$block findInst u_part$index]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "tone_partition"} {
        check "u_part$index" "missing" "tone_partition" 0
        continue
      }
      lappend partitions $inst
      set box [$inst getBBox]
      set west_gap [microns [expr {[$box xMin] - [$die xMin]}]]
      set east_gap [microns [expr {[$die xMax] - [$box xMax]}]]
      check "u_part$index span" [format "west %.1f, east %.1f um" $west_gap $east_gap] \
        "each 0..$edge_strip um" [expr {$west_gap >= 0 && $west_gap <= $edge_strip
          && $east_gap >= 0 && $east_gap <= $edge_strip && [$inst isPlaced]}]
    }
    if {[llength $partitions] == 4} {
      foreach upper [lrange $partitions 0 2] lower [lrange $partitions 1 3] {
        set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        check "channel [$upper getName]/[$lower getName]" [format "%.2f um" $channel] \
          "0..$channel_limit um, in order" [expr {$channel >= 0 && $channel <= $channel_limit}]
      }
    }

    # TOP BAND SRAMS
    set band_bottom [expr {[llength $partitions] ? [[[lindex $partitions 0] getBBox] yMax] : [$die yMax]}]
    set srams 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match RM_IHPSG13_* $master]} {
        continue
      }
      incr srams
      set box [$inst getBBox]
      set in_band [expr {[$box yMin] >= $band_bottom && [$box yMax] <= [$die yMax]}]
      check "sram $master" "[expr {$in_band ? "top band" : "outside band"}], [$inst getOrient]" \
        "top band, MX" [expr {$in_band && [$inst getOrient] eq "MX"}]
    }
    check sram_count "$srams" "2" [expr {$srams == 2}]

    # PINS
    # Only the ports whose edge the plan fixes. Every chain starts and ends on
    # the north edge.
    check_pin_sides {
      {^tin[0-3]_}                 west
      {^tout[0-3]_}                east
      {^clk_core$}                 west
      {^(clk_ring|clk_afe)$}       north
      {^(sf_strobe|ring_)}         north
      {^scan_in\[}                 north
      {^scan_out\[}                north
      {^nco_}                      south
    }

    # CELL AREA
    # The top's own cells share the core with the partitions and channels, so
    # their area is reported without a utilization band.
    lassign [cell_areas] cells cell_area spare_cells spare_area
    check cell_area [format "%.0f um2 (%d cells)" $cell_area $cells] "reported" info
    check cell_area_without_spares [format "%.0f um2 (%d cells)" [expr {$cell_area - $spare_area}] \
      [expr {$cells - $spare_cells}]] [format "spares %d cells, %.0f um2" $spare_cells $spare_area] info

    set aspect [expr {double([$die dy]) / [$die dx]}]
    check aspect_ratio [format "%.2f (%.0f x %.0f um)" $aspect [microns [$die dx]] [microns [$die dy]]] \
      "about 2, reported" info

    # SCAN
    check_scan $final

  } else {
    check design $design "tone_partition or symbol_aligner" 0
  }
} message]} {
  check script "error" "runs to the end" 0
  puts "    $message"
}

finish
