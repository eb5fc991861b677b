source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc is_filler {master} {
  return [regexp {^sg13g2_(fill|decap)} [$master getName]]
}

proc is_logic {master} {
  return [expr {![$master isBlock] && ![is_filler $master] && ![regexp {tap} [$master getName]]}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# RELEASE STATE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# SITES
# spare_sites.py lays the islands out from the level's cells, macros and
# keep-outs, which are written here.
set cell_file [open $results/spare_release_cells.txt w]
set macro_file [open $results/spare_release_macros.txt w]
set release_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match RM_IHPSG13* [$master getName]] ? "sram" : "block"}]
    set box [$inst getBBox]
    puts $macro_file "[$inst getName] $kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  } elseif {[is_logic $master]} {
    puts $cell_file "[$inst getName] [$master getName] [join [centre [$inst getBBox]]]"
    set release_area [expr {$release_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $cell_file
close $macro_file
set blockage_file [open $results/spare_release_blockages.txt w]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts $blockage_file "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $blockage_file
proc inside_box {box boxes} {
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

# Fill within 10 um of a clock buffer that drives other clock buffers, the
# trunk's or a branch's, stays where it is, as does fill in a keep-out.
set margin [expr {10 * $::units}]
set trunk_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set feeds_tree 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|inv)} [[[$iterm getInst] getMaster] getName]]} {
      set feeds_tree 1
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$feeds_tree && $driver ne ""} {
    set box [$driver getBBox]
    lappend trunk_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
puts "SPARE: fill beside [llength $trunk_boxes] clock trunk and branch buffers is kept"

set fillers {}
set fill_file [open $results/spare_release_fill.txt w]
foreach inst [$block getInsts] {
  if {[is_filler [$inst getMaster]]} {
    set box [$inst getBBox]
    if {![inside_box $box $blockages] && ![inside_box $box $trunk_boxes]} {
      lappend fillers [list $inst {*}[centre $box] [expr {[microns [$box getDX]] * [microns [$box getDY]]}]]
      puts $fill_file "[$box xMin] [$box xMax] [$box yMin]"
    }
  }
}
close $fill_file

set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
exec python3 $::env(SPARE_SITES_SCRIPT) \
  --cells $results/spare_release_cells.txt \
  --macros $results/spare_release_macros.txt \
  --blockages $results/spare_release_blockages.txt \
  --fill $results/spare_release_fill.txt \
  --units $::units \
  --site [microns [[$first_row getSite] getWidth]] [microns [[$first_row getSite] getHeight]] \
  --core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
  --out $results/spare_sites.txt >@ stdout 2>@ stderr

# CLOCK LEAVES
# Each clock is followed from its port through buffers, inverters and delay
# cells. A leaf is a net into flip-flop clock pins; one whose other loads are
# only tree cells and diodes and which has fewer than 8 loads can take one
# more flip-flop without breaking Liberty's fanout limit.
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc net_pins {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [[$iterm getInst] getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [centre [$bterm getBBox]]
  }
  return $points
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^clk_(core|ring|afe)$} [$bterm getName]]} {
    lappend clock_ports [$bterm getName]
  }
}
set leaves {}
set flop_clock [dict create]
set leaf_sinks [dict create]
foreach port $clock_ports {
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$master eq "sg13g2_antennanp"} {
        continue
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
        dict set flop_clock [$inst getName] $port
      } else {
        incr others
      }
    }
    if {$flops > 0} {
      dict incr leaf_sinks "$port [net_loads $net]"
    }
    if {$flops > 0 && $others == 0 && [net_loads $net] < 8} {
      lappend leaves [list $port $net]
    }
  }
}

# RESET AND SCAN ENABLE
# Nets into flip-flop resets, and nets into the scan enables of flip-flops
# and clock gates. Tie nets are neither.
set resets {}
set scan_enables {}
set reset_fanout [dict create]
set scan_enable_fanout [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
    continue
  }
  set reset_clock ""
  set scan_pins 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "RESET_B"} {
      set name [[$iterm getInst] getName]
      set reset_clock [expr {[dict exists $flop_clock $name] ? [dict get $flop_clock $name] : "unknown"}]
    } elseif {$pin eq "SCE" && [regexp {^sg13g2_(sdf|slgcp)} $master]} {
      incr scan_pins
    }
  }
  if {($reset_clock eq "" && $scan_pins == 0) || [driven_by_tie $net]} {
    continue
  }
  set loads [net_loads $net]
  if {$reset_clock ne ""} {
    dict incr reset_fanout $loads
    if {$loads < 8} {
      lappend resets [list $reset_clock $net]
    }
  }
  if {$scan_pins > 0} {
    dict incr scan_enable_fanout $loads
    if {$loads < 8} {
      lappend scan_enables [list scan_en $net]
    }
  }
}

proc nearest {candidates x y {clock ""}} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate candidate_clock net
    if {$clock ne "" && $candidate_clock ne $clock} {
      continue
    }
    foreach point [net_pins $net] {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $candidate_clock $net $distance]
      }
    }
  }
  return $best
}

# FANOUT REPORT
# Loads of every clock leaf, reset net and scan enable net of the release.
set report [open $reports/6_spare_fanouts.txt w]
puts $report "clock leaves by load count (clock loads leaves):"
foreach key [lsort -dictionary [dict keys $leaf_sinks]] {
  puts $report "  $key [dict get $leaf_sinks $key]"
}
foreach {title counts} [list "reset nets" $reset_fanout "scan enable nets" $scan_enable_fanout] {
  puts $report "$title by load count (loads nets):"
  foreach key [lsort -integer [dict keys $counts]] {
    puts $report "  $key [dict get $counts $key]"
  }
}
puts $report "free clock leaves [llength $leaves], free reset nets [llength $resets], free scan enable nets [llength $scan_enables]"
close $report

# The clock of an island's area is that of the nearest release flip-flop.
set flop_points {}
dict for {name clock} $flop_clock {
  lappend flop_points [list $clock {*}[centre [[$block findInst $name] getBBox]]]
}
proc area_clock {x y} {
  set best ""
  set best_distance 0
  foreach point $::flop_points {
    lassign $point clock px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

# ISLANDS
set full_mix {
  ff sg13g2_sdfrbpq_1 inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1 nand3 sg13g2_nand3_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1 xnor2 sg13g2_xnor2_1 buf4 sg13g2_buf_4 tielo sg13g2_tielo
}
set reduced_mix {
  buf4 sg13g2_buf_4 inv_a sg13g2_inv_1 inv_b sg13g2_inv_1 nand2 sg13g2_nand2_1
  mux2 sg13g2_mux2_1 tielo sg13g2_tielo
}
set db [ord::get_db]
global_route -start_incremental

set islands {}
set source [open $results/spare_sites.txt]
foreach line [split [string trim [read $source]] "\n"] {
  lassign $line island kind region x y anchor_x anchor_y
  set mix [expr {$kind eq "full" ? $full_mix : $reduced_mix}]
  set clock [area_clock $x $y]

  # A full island whose flip-flop has no free clock leaf within reach gets a
  # second buffer, reserved to drive that clock from the leaf's parent net.
  if {$kind eq "full"} {
    set leaf [nearest $leaves $x $y $clock]
    if {$leaf eq "" || [lindex $leaf 2] > 90.0} {
      lappend mix clkbuf4 sg13g2_buf_4
    }
  }

  set tie_net [odb::dbNet_create $block spare_${island}_low]
  $tie_net setSigType SIGNAL
  set cells {}
  foreach {cell master_name} $mix {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${island}_$cell]
    $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$cell eq "tielo" || [$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  lappend islands [list $island $kind $region $x $y $clock $cells $anchor_x $anchor_y]
}
close $source

# PLACEMENT
# The island's widest cell (its flip-flop, or the multiplexer of a reduced
# island) goes to the free run that spare_sites.py chose. Filler cells around
# it make room for the rest, the window growing until it frees twice the
# island's area, so that the island stays compact. Every release cell is
# locked while the other spare cells are legalized into the freed sites.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set removed [dict create]
set anchors {}
foreach island $islands {
  lassign $island name kind region x y clock cells anchor_x anchor_y
  set need 0.0
  set widest [lindex $cells 0]
  foreach inst $cells {
    set master [$inst getMaster]
    set need [expr {$need + 2.0 * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getWidth] > [[$widest getMaster] getWidth]} {
      set widest $inst
    }
  }
  $widest setOrient [dict get $row_orient $anchor_y]
  $widest setLocation $anchor_x $anchor_y
  $widest setPlacementStatus FIRM
  lappend anchors $widest

  for {set half_width 10.0; set half_height 4.0} {1} {set half_width [expr {$half_width * 1.25}]; set half_height [expr {$half_height * 1.25}]} {
    set window {}
    set free 0.0
    foreach filler $fillers {
      lassign $filler inst fx fy area
      if {![dict exists $removed [$inst getName]] && abs($fx - $x) <= $half_width && abs($fy - $y) <= $half_height} {
        lappend window $inst
        set free [expr {$free + $area}]
      }
    }
    if {$free >= $need || $half_width > 100.0} {
      break
    }
  }
  if {$free < $need} {
    error "SPARE: no room for island $name near $x $y"
  }
  foreach inst $window {
    dict set removed [$inst getName] 1
    odb::dbInst_destroy $inst
  }
  puts [format "SPARE: island %s (%s, %s) at %.1f %.1f, %.0f um2 of fill freed in %.0f x %.0f um" \
    $name $kind $region $x $y $free [expr {2 * $half_width}] [expr {2 * $half_height}]]
}
puts "SPARE: [dict size $removed] fill cells removed"

set spare_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {![dict exists $before $name]} {
    lappend spare_names $name
  }
}
set_placement_padding -instances [get_cells $spare_names] -left 1 -right 1
detailed_placement
foreach inst $anchors {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y status
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
    if {[list $x $y] ne [$inst getLocation]} {
      error "SPARE: release cell $name moved"
    }
  }
}

# The island's place is the mean of its cells, and each cell's distance from
# the site shows how far legalization took it.
set largest_move 0.0
set islands_placed {}
foreach island $islands {
  lassign $island name kind region x y clock cells anchor_x anchor_y
  set xs 0.0
  set ys 0.0
  foreach inst $cells {
    lassign [centre [$inst getBBox]] cx cy
    set xs [expr {$xs + $cx}]
    set ys [expr {$ys + $cy}]
    set largest_move [expr {max($largest_move, abs($cx - $x) + abs($cy - $y))}]
  }
  lappend islands_placed [list $name $kind $region [expr {$xs / [llength $cells]}] [expr {$ys / [llength $cells]}] $clock $cells]
}
puts [format "SPARE: %d cells in %d islands, largest distance from a site %.1f um" \
  [llength $spare_names] [llength $islands] $largest_move]

# RECORDS
# Islands, cells and each full island's free loads: the nearest clock leaf of
# each clock with fewer than 8 loads, and the nearest reset net of its area's
# clock and scan enable net with a free load.
set island_file [open $results/spare_islands.csv w]
set cell_file [open $results/spare_cells.csv w]
set load_file [open $results/spare_loads.csv w]
puts $island_file "island,kind,region,x_um,y_um,domain"
puts $cell_file "instance,cell,island,x_um,y_um"
puts $load_file "island,kind,clock,net,loads,distance_um"
set spare_area 0.0
foreach island $islands_placed {
  lassign $island name kind region x y clock cells
  puts $island_file [format "%s,%s,%s,%.2f,%.2f,%s" $name $kind $region $x $y $clock]
  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts $cell_file [format "%s,%s,%s,%.2f,%.2f" [$inst getName] [$master getName] $name {*}[centre [$inst getBBox]]]
  }
  if {$kind ne "full"} {
    continue
  }
  lassign [centre [[$block findInst spare_${name}_ff] getBBox]] fx fy
  set wanted {}
  foreach port $clock_ports {
    lappend wanted clock $leaves $port
  }
  lappend wanted reset $resets $clock scan_en $scan_enables ""
  foreach {load_kind candidates load_clock} $wanted {
    set found [nearest $candidates $fx $fy $load_clock]
    if {$found eq ""} {
      error "SPARE: island $name has no free $load_kind load"
    }
    lassign $found found_clock net distance
    puts $load_file [format "%s,%s,%s,%s,%d,%.1f" $name $load_kind $found_clock [$net getName] [net_loads $net] $distance]
  }
}
close $island_file
close $cell_file
close $load_file
set report [open $reports/6_spare_fanouts.txt a]
puts $report [format "spare area %.1f um2 on %.1f um2 of release logic cells (%.2f%%)" \
  $spare_area $release_area [expr {100.0 * $spare_area / $release_area}]]
close $report


# ROUTING
# Only the tie nets are new. The router may still move neighbouring wires,
# which the sign-off's nets_rerouted figure counts.
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/6_spare_drc.rpt -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/6_spare_drc.rpt -verbose 1
}
if {[check_antennas]} {
  error "SPARE: antenna violations remain after three rounds"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/6_1_fill.odb
