# SPARE_LEVEL, SPARE_FLOW, SPARE_DESIGNED and SPARE_TOP_BAND are set by
# check_spares.sh.
set level $::env(SPARE_LEVEL)
set results $::env(SPARE_FLOW)/$level/results
set designed [expr {[info exists ::env(SPARE_DESIGNED)] && $::env(SPARE_DESIGNED) eq "1"}]
set top_band [expr {[info exists ::env(SPARE_TOP_BAND)] ? $::env(SPARE_TOP_BAND) : ""}]
set failures 0
set shown 1
set band_judged 0

set full_mix {
  sg13g2_sdfrbpq_1 1  sg13g2_inv_1 2  sg13g2_nand2_1 1  sg13g2_nor2_1 1  sg13g2_nand3_1 1
  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_mux2_1 1  sg13g2_xnor2_1 1  sg13g2_buf_4 1
  sg13g2_tielo 1
}
set reduced_mix {
  sg13g2_buf_4 1  sg13g2_inv_1 2  sg13g2_nand2_1 1  sg13g2_mux2_1 1  sg13g2_tielo 1
}
set area_limit 1.5
set planned [dict create tone_partition "32 full (10 by 3 and one at each pin gap)" symbol_aligner "about 10 full, 16 reduced"]

# TOP BAND APART
# The top band's distance missed in release 1.2 and is listed as open, so
# it can be judged in a step of its own. With SPARE_TOP_BAND apart its line
# is shown as APART and not counted, and with only every other item is left
# out, details included.
proc report {name figure limit verdict} {
  global failures top_band shown band_judged
  set band [expr {$name eq "band_distance"}]
  set shown [expr {$top_band ne "only" || $band}]
  if {!$shown} {
    return
  }
  if {$top_band eq "apart" && $band} {
    set verdict APART
  }
  if {$top_band eq "only" && $band} {
    set band_judged 1
  }
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-16s %-58s %-26s %s" $name $figure $limit $verdict]
}

proc verdict {ok} {
  return [expr {$ok ? "PASS" : "FAIL"}]
}

proc detail {lines} {
  if {!$::shown} {
    return
  }
  foreach line [lrange $lines 0 9] {
    puts "    $line"
  }
  if {[llength $lines] > 10} {
    puts "    ... [expr {[llength $lines] - 10}] more"
  }
}

proc give_up {message} {
  puts "ERROR $message"
  puts "SPARE FIELD FAIL"
  exit 1
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc place_text {x y} {
  return [format "(%.1f %.1f)" $x $y]
}

# Rows of a spare record as dicts, after its header is checked. Every line
# must have the header's fields and a number where the header asks for one.
proc read_record {file header numeric} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set fields [split $header ,]
  if {[string trim [lindex $lines 0]] ne $header} {
    give_up "[file tail $file]: header is not $header"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set values [split [string trimright $line "\r"] ,]
    if {[llength $values] != [llength $fields]} {
      give_up "[file tail $file] line $number: [llength $values] fields, expected [llength $fields]"
    }
    set row [dict create]
    foreach field $fields value $values {
      set value [string trim $value]
      if {$field in $numeric && ![string is double -strict $value]} {
        give_up "[file tail $file] line $number: $field is not a number"
      }
      dict set row $field $value
    }
    lappend rows $row
  }
  return $rows
}

# READ
foreach file {6_final.odb spare_islands.csv spare_cells.csv spare_loads.csv} {
  if {![file readable $results/$file]} {
    give_up "missing $results/$file"
  }
}
if {[catch {read_db $results/6_final.odb} message]} {
  give_up "cannot read $results/6_final.odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  give_up "no block in $results/6_final.odb"
}

set island_rows [read_record $results/spare_islands.csv "island,kind,region,x_um,y_um,domain" {x_um y_um}]
set cell_rows [read_record $results/spare_cells.csv "instance,cell,island,x_um,y_um" {x_um y_um}]
set load_rows [read_record $results/spare_loads.csv "island,kind,clock,net,loads,distance_um" {loads distance_um}]
puts "Spare field of $level, from $results"

# A fix's record names every pin that it wires on a spare. Without one, no
# spare may be used.
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set used_file $::env(SPARE_USED)
  if {![file readable $used_file]} {
    give_up "missing $used_file"
  }
} else {
  set used_file $results/metal_cells.csv
}
set used_rows {}
if {[file exists $used_file]} {
  set used_rows [read_record $used_file "instance,cell,pin,net" {}]
}

# INSTANCES
# Standard cells are every core cell but fill, decap and tap cells, so tie
# cells and antenna diodes are counted. SRAMs and partitions are blocks.
set spares {}
set cells {}
set partitions {}
set own_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![string match RM_IHPSG13_* [$master getName]]} {
      lappend partitions $inst
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {fill|decap|tap} [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  # The flow names the reset and scan_en buffers that it puts beside a
  # designed field spare_load_*, but they drive functional loads.
  if {[string match spare_* [$inst getName]]
      && !($designed && [string match spare_load_* [$inst getName]])} {
    lappend spares $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  set own_area [expr {$own_area + $area}]
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lappend cells [list [$inst getName] {*}[centre $inst]]
  }
}

# ISLANDS
set island_kind [dict create]
set island_domain [dict create]
foreach row $island_rows {
  if {[dict get $row kind] ni {full reduced}} {
    give_up "spare_islands.csv: island [dict get $row island] is of kind [dict get $row kind]"
  }
  dict set island_kind [dict get $row island] [dict get $row kind]
  dict set island_domain [dict get $row island] [dict get $row domain]
}
set members [dict create]
set unnamed {}
foreach inst $spares {
  if {[regexp {^spare_([A-Za-z0-9]+)_(\w+)$} [$inst getName] -> island suffix]} {
    dict lappend members $island $inst
  } else {
    lappend unnamed [$inst getName]
  }
}

# An island missing from spare_islands.csv is taken as full when it holds a
# flip-flop; the cross-check below fails it anyway.
set full {}
set reduced {}
dict for {island insts} $members {
  if {[dict exists $island_kind $island]} {
    set kind [dict get $island_kind $island]
  } else {
    set kind [expr {[lsearch -exact [lmap inst $insts {[$inst getMaster] getName}] sg13g2_sdfrbpq_1] >= 0 ? "full" : "reduced"}]
  }
  if {$kind eq "full"} {
    lappend full $island
  } else {
    lappend reduced $island
  }
}

# COUNT AND AREA
report islands "[llength $full] full, [llength $reduced] reduced, [llength $spares] cells" \
  "plan [dict get $planned $level]" INFO
set share [expr {$own_area > 0 ? 100.0 * $spare_area / $own_area : 100.0}]
report spare_area [format "%.0f um2 = %.2f%% of %.0f um2" $spare_area $share $own_area] \
  "<= $area_limit%" [verdict [expr {$share <= $area_limit}]]
if {$shown} {
  puts "    spare area: every spare_* cell, its tie cell included"
  puts "    own area: every other core cell, tie cells and antenna diodes included,"
  puts "    without fill, decap and tap cells, SRAMs and partitions"
}

set incomplete $unnamed
set complete 0
dict for {island insts} $members {
  set mix [expr {$island in $full ? $full_mix : $reduced_mix}]
  set have [dict create]
  foreach inst $insts {
    dict incr have [[$inst getMaster] getName]
  }
  set missing {}
  foreach {master count} $mix {
    set found [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
    if {$found < $count} {
      lappend missing "$master x[expr {$count - $found}]"
    }
  }
  if {$missing eq ""} {
    incr complete
  } else {
    lappend incomplete "$island lacks [join $missing {, }]"
  }
}
report island_mix "$complete of [dict size $members] islands complete, [llength $unnamed] misnamed spares" \
  "full or reduced" [verdict [expr {$incomplete eq "" && [dict size $members] > 0}]]
detail $incomplete

# The records must name exactly the database's spares and islands.
set mismatches {}
set listed [dict create]
foreach row $cell_rows {
  set name [dict get $row instance]
  dict set listed $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq "" || ![string match spare_* $name]} {
    lappend mismatches "$name is in spare_cells.csv, not a spare in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $row cell]} {
    lappend mismatches "$name is [[$inst getMaster] getName], listed as [dict get $row cell]"
  }
  if {![regexp "^spare_[dict get $row island]_" $name]} {
    lappend mismatches "$name listed in island [dict get $row island]"
  }
  lassign [centre $inst] x y
  if {abs($x - [dict get $row x_um]) > 1.0 || abs($y - [dict get $row y_um]) > 1.0} {
    lappend mismatches "$name is at [place_text $x $y], listed at [place_text [dict get $row x_um] [dict get $row y_um]]"
  }
}
foreach inst $spares {
  if {![dict exists $listed [$inst getName]]} {
    lappend mismatches "[$inst getName] is in the database, not in spare_cells.csv"
  }
}
foreach island [dict keys $island_kind] {
  if {![dict exists $members $island]} {
    lappend mismatches "island $island is in spare_islands.csv, not in the database"
  }
}
foreach island [dict keys $members] {
  if {![dict exists $island_kind $island]} {
    lappend mismatches "island $island is in the database, not in spare_islands.csv"
  }
}
report spare_lists "[llength $cell_rows] cells, [llength $island_rows] islands listed, [llength $mismatches] differences" \
  "same as database" [verdict [expr {$mismatches eq ""}]]
detail $mismatches

# PLAN
# A field placed before the logic stands on the plan's grid, as the flow's
# planner gives it for this database's core, rows and SRAM keep-outs: the
# same island names and kinds, each island's cells centred on its site.
set site_tolerance 5.0
set cell_reach 20.0
if {$designed} {
  set planner [file normalize [file join [file dirname [info script]] ../../flow/scripts/eco/spare_sites.py]]
  set units [$block getDbUnitsPerMicron]
  set channel [file tempfile blockage_file]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
  close $channel
  set channel [file tempfile macro_file]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel "[$inst getName] sram [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
  close $channel
  close [file tempfile site_file]
  set core [$block getCoreArea]
  set first_row [lindex [$block getRows] 0]
  if {$first_row eq ""} {
    give_up "no rows in $results/6_final.odb"
  }
  set site [$first_row getSite]
  set failed [catch {exec python3 $planner --plan --macros $macro_file --blockages $blockage_file --units $units \
    --site [microns [$site getWidth]] [microns [$site getHeight]] \
    --core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
    --out $site_file 2>@1} planner_output]
  set channel [open $site_file]
  set site_lines [split [string trim [read $channel]] "\n"]
  close $channel
  file delete $blockage_file $macro_file $site_file
  if {$failed || $site_lines eq ""} {
    give_up "the planner gave no sites: $planner_output"
  }

  set plan_faults {}
  set planned_names {}
  set worst_offset 0.0
  set worst_island ""
  foreach line $site_lines {
    lassign $line island kind region x y
    lappend planned_names $island
    if {![dict exists $members $island]} {
      lappend plan_faults "$island of the plan is not in the database"
      continue
    }
    if {$kind ne "full" || [lsearch -exact $full $island] < 0} {
      lappend plan_faults "$island is planned $kind, found [expr {$island in $full ? "full" : "reduced"}]"
    }
    foreach row $island_rows {
      if {[dict get $row island] eq $island && [dict get $row region] ne $region} {
        lappend plan_faults "$island is planned in $region, listed in [dict get $row region]"
      }
    }
    set xs 0.0
    set ys 0.0
    set strays {}
    foreach inst [dict get $members $island] {
      lassign [centre $inst] cx cy
      set xs [expr {$xs + $cx}]
      set ys [expr {$ys + $cy}]
      if {abs($cx - $x) + abs($cy - $y) > $cell_reach} {
        lappend strays [$inst getName]
      }
    }
    set count [llength [dict get $members $island]]
    set offset [expr {abs($xs / $count - $x) + abs($ys / $count - $y)}]
    if {$offset > $worst_offset} {
      set worst_offset $offset
      set worst_island $island
    }
    if {$offset > $site_tolerance} {
      lappend plan_faults [format "%s centred %.1f um from its site %s" $island $offset [place_text $x $y]]
    }
    if {$strays ne ""} {
      lappend plan_faults [format "%s: %d cells more than %.0f um from the site, %s" $island [llength $strays] \
        $cell_reach [lindex $strays 0]]
    }
  }
  foreach island [dict keys $members] {
    if {$island ni $planned_names} {
      lappend plan_faults "$island is in the database, not in the plan"
    }
  }
  report plan_sites [format "%d sites, %d islands, worst centre %.1f um (%s)" [llength $planned_names] \
    [dict size $members] $worst_offset $worst_island] [format "plan's names, within %.0f um" $site_tolerance] \
    [verdict [expr {$plan_faults eq "" && [dict size $members] > 0}]]
  detail $plan_faults
}

# USED SPARES
# A spare is used when any of its inputs has left its own island's tie net,
# the net whose only driver is the island's sg13g2_tielo. Used spares are
# held to their wiring and left out of the tie-off and output rules below.
proc island_of {inst} {
  if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> island]} {
    return $island
  }
  return ""
}

proc signal_pins {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {([$mterm getIoType] eq "INPUT") == ($direction eq "input")} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc drivers {net} {
  set found {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend found "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend found "port [$port getName]"
    }
  }
  return $found
}

proc on_tie_net {iterm island} {
  global block
  set net [$iterm getNet]
  set tie [$block findInst spare_${island}_tielo]
  if {$net eq "NULL" || $net eq "" || $tie eq "NULL" || $tie eq ""
      || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
    return 0
  }
  return [expr {[drivers $net] eq [list spare_${island}_tielo/L_LO]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set used {}
set used_set [dict create]
set free_spares {}
foreach inst $spares {
  set island [island_of $inst]
  set off 0
  foreach iterm [signal_pins $inst input] {
    if {![on_tie_net $iterm $island]} {
      set off 1
    }
  }
  if {$off} {
    lappend used $inst
    dict set used_set [$inst getName] 1
  } else {
    lappend free_spares $inst
  }
}

set used_names [lsort [dict keys $used_set]]
set expected [lsort -unique [lmap row $used_rows {dict get $row instance}]]
set differences {}
foreach name $used_names {
  if {$name ni $expected} {
    lappend differences "$name is used, not in [file tail $used_file]"
  }
}
foreach name $expected {
  if {$name ni $used_names} {
    lappend differences "$name is in [file tail $used_file], not used"
  }
}
set expected_text [expr {[file exists $used_file] ? "[llength $expected] in [file tail $used_file]"
  : "none expected, no [file tail $used_file]"}]
report used_spares "[llength $used_names] used, $expected_text" "same as record" \
  [verdict [expr {$differences eq ""}]]
set by_island [dict create]
foreach name $used_names {
  regexp {^spare_([A-Za-z0-9]+)_(\w+)$} $name -> island suffix
  dict lappend by_island $island $suffix
}
if {$shown} {
  dict for {island suffixes} $by_island {
    puts "    $island: [join $suffixes { }]"
  }
}
detail $differences

# A used spare must have every input on a driven net off the tie net and
# every output loaded.
set half_wired {}
set faulty [dict create]
foreach inst $used {
  set island [island_of $inst]
  foreach iterm [signal_pins $inst input] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend half_wired "[pin_name $iterm] is unconnected"
    } elseif {[on_tie_net $iterm $island]} {
      lappend half_wired "[pin_name $iterm] is still on the tie net [$net getName]"
    } elseif {[drivers $net] eq ""} {
      lappend half_wired "[pin_name $iterm] is on [$net getName], which has no driver"
    } else {
      continue
    }
    dict set faulty [$inst getName] 1
  }
  foreach iterm [signal_pins $inst output] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
      lappend half_wired "[pin_name $iterm] drives nothing"
      dict set faulty [$inst getName] 1
    }
  }
}
report used_wired "[expr {[llength $used] - [dict size $faulty]}] of [llength $used] used spares wired" \
  "no tied input, output loaded" [verdict [expr {$half_wired eq ""}]]
detail $half_wired

# Each recorded pin must be on its recorded net, and each connected pin of a
# used spare must be recorded.
if {[file exists $used_file]} {
  set pin_faults {}
  set recorded [dict create]
  foreach row $used_rows {
    dict with row {}
    dict set recorded $instance/$pin 1
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || $inst eq ""} {
      lappend pin_faults "$instance is not in the database"
      continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
      lappend pin_faults "$instance is [[$inst getMaster] getName], recorded as $cell"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      lappend pin_faults "$instance has no pin $pin"
      continue
    }
    set found [$iterm getNet]
    set found [expr {$found eq "NULL" || $found eq "" ? "no net" : [$found getName]}]
    if {$found ne $net} {
      lappend pin_faults "$instance/$pin is on $found, recorded on $net"
    }
  }
  foreach inst $used {
    foreach iterm [concat [signal_pins $inst input] [signal_pins $inst output]] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && ![dict exists $recorded [pin_name $iterm]]} {
        lappend pin_faults "[pin_name $iterm] on [$net getName] is not recorded"
      }
    }
  }
  report used_pins "[llength $used_rows] pins recorded, [llength $pin_faults] differences" \
    "same as database" [verdict [expr {$pin_faults eq ""}]]
  detail $pin_faults
}

# INPUTS TIED
# Each spare input must hang on its own island's tie net, and that net may
# carry nothing but spares.
set pins 0
set tie_nets [dict create]
set wrong_drivers [dict create]
set untied {}
set bad_pins 0
foreach inst $free_spares {
  if {![regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> island]} {
    set island ""
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    incr pins
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      lappend untied "$pin is unconnected"
      incr bad_pins
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if {$drivers ne [list spare_${island}_tielo/L_LO]
        || [[[$block findInst spare_${island}_tielo] getMaster] getName] ne "sg13g2_tielo"} {
      dict lappend wrong_drivers "$island [$net getName] [list $drivers]" $pin
      incr bad_pins
      continue
    }
    dict set tie_nets [$net getName] $net
  }
}
dict for {key pins_on_net} $wrong_drivers {
  lassign $key island name drivers
  set driver_text [expr {$drivers eq "" ? "no driver" : "driven by [join $drivers {, }]"}]
  set count [llength $pins_on_net]
  set first [lindex $pins_on_net 0]
  set which [expr {$count == 1 ? $first : "$first and [expr {$count - 1}] more pins"}]
  lappend untied "$which of island $island on $name, $driver_text"
}
# Antenna diodes that the router put on a tie net are allowed and counted.
set diodes 0
dict for {name net} $tie_nets {
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    } elseif {![string match spare_* [[$other getInst] getName]]} {
      lappend untied "tie net $name reaches [[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    lappend untied "tie net $name reaches port [$port getName]"
  }
}
report inputs_tied "[expr {$pins - $bad_pins}] of $pins pins on [dict size $tie_nets] tie nets, $diodes diodes" \
  "own island's L_LO" [verdict [expr {$untied eq "" && $pins > 0}]]
detail $untied

# OUTPUTS UNLOADED
set outputs 0
set loaded {}
foreach inst $free_spares {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "INPUT"} {
      continue
    }
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [$mterm getName] eq "L_LO"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      lappend loaded "[$inst getName]/[$mterm getName] drives [$net getName]"
    }
  }
}
report outputs_free "[expr {$outputs - [llength $loaded]}] of $outputs outputs unloaded" \
  "no other pin" [verdict [expr {$loaded eq "" && $outputs > 0}]]
detail $loaded

# SPARE FLIP-FLOPS
# A spare flip-flop placed before stitching must stay off the chains: its
# SCD and SCE on the tie net, its Q driving nothing, and the chain list
# counting exactly the functional flip-flops.
if {$designed} {
  set chain_faults {}
  set spare_flops 0
  set functional 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
      continue
    }
    if {![string match spare_* [$inst getName]] || [dict exists $used_set [$inst getName]]} {
      incr functional
      continue
    }
    incr spare_flops
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || $iterm eq "" || ![on_tie_net $iterm [island_of $inst]]} {
        lappend chain_faults "[$inst getName]/$pin is off its tie net"
      }
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && $net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend chain_faults "[$inst getName]/Q drives [$net getName]"
    }
  }
  set chained 0
  if {[file readable $results/scan_chains.txt]} {
    set channel [open $results/scan_chains.txt]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 5 && ![string match #* $line] && [string is integer -strict [lindex $line 4]]} {
        incr chained [lindex $line 4]
      }
    }
    close $channel
    if {$chained != $functional} {
      lappend chain_faults "scan_chains.txt chains $chained flip-flops, the database has $functional functional ones"
    }
  } else {
    lappend chain_faults "no scan_chains.txt beside the database"
  }
  report spare_chains "$spare_flops spare flip-flops off, $chained of $functional chained" \
    "SCD, SCE tied, Q open" [verdict [expr {$chain_faults eq "" && $spare_flops > 0}]]
  detail $chain_faults
}

# DISTANCE
# Regions come from the partitions' boxes at the top: the band north of the
# northmost partition, and the strips and channels around them.
set regions {}
if {$level eq "tone_partition"} {
  dict set regions band [list cells $cells kinds full limit 200]
} else {
  if {$partitions eq ""} {
    give_up "no partition in the top's database"
  }
  set north [microns [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]]
  set south [microns [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]]
  set west [microns [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]]
  set east [microns [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] xMax}]]]
  set band_cells {}
  set outside {}
  foreach cell $cells {
    lassign $cell name x y
    if {$y > $north} {
      lappend band_cells $cell
    } else {
      lappend outside $cell
    }
  }
  puts [format "    band north of %.2f um, partitions span x %.2f to %.2f um, y %.2f to %.2f um" \
    $north $west $east $south $north]
  dict set regions band [list cells $band_cells kinds full limit 200]

  # Outside the band, a group is a set of at least 20 cells linked by steps
  # of at most 60 um: the port buffers of one partition edge, or one
  # channel's repeaters. Each group is held to 100 um. Cells of smaller sets
  # (lone repeaters of long wires, trunk buffers) are reported, not held.
  set count [llength $outside]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  proc root {index} {
    upvar parent parent
    while {[lindex $parent $index] != $index} {
      set index [lindex $parent $index]
    }
    return $index
  }
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $outside $first] name x y
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $outside $second] other ox oy
      if {abs($x - $ox) + abs($y - $oy) <= 60.0} {
        lset parent [root $second] [root $first]
      }
    }
  }
  set members [dict create]
  for {set index 0} {$index < $count} {incr index} {
    dict lappend members [root $index] [lindex $outside $index]
  }
  set grouped {}
  set lone {}
  set groups 0
  dict for {key group} $members {
    if {[llength $group] >= 20} {
      lappend grouped {*}$group
      incr groups
    } else {
      lappend lone {*}$group
    }
  }
  puts "    outside the band: $groups groups of [llength $grouped] cells, [llength $lone] cells in no group"
  dict set regions groups [list cells $grouped kinds all limit 100]
  dict set regions no_group [list cells $lone kinds all limit none]
}

# Spares of each type. The field is held as placed, since a metal-only fix
# moves no spare, and after a fix the distances to the free spares alone
# are reported for the next one. The reserved clock buffer serves its
# flip-flop only, so it is no BUF4 spare.
set fields [list placed $spares]
if {$used ne ""} {
  lappend fields free $free_spares
}
foreach {field field_spares} $fields {
  set spare_points [dict create]
  foreach inst $field_spares {
    if {[string match *_clkbuf4 [$inst getName]]} {
      continue
    }
    if {![regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> island]} {
      set island ""
    }
    set kind [expr {$island in $full ? "full" : "reduced"}]
    dict lappend spare_points "$kind [[$inst getMaster] getName]" [list [$inst getName] {*}[centre $inst]]
  }

  set group_worst [dict create]
  set far [dict create]
  if {$field eq "free"} {
    puts "    free spares only, [llength $used] used aside"
  }
  dict for {region settings} $regions {
    if {$top_band eq "only" && $region ne "band"} {
      continue
    }
    set limit [dict get $settings limit]
    set region_cells [dict get $settings cells]
    if {[dict get $settings kinds] eq "full"} {
      set types [dict keys $full_mix]
      set kinds {full}
    } else {
      set types [dict keys $reduced_mix]
      set kinds {full reduced}
    }
    puts "    $region: [llength $region_cells] cells, limit $limit um"
    foreach type $types {
      set points {}
      foreach kind $kinds {
        if {[dict exists $spare_points "$kind $type"]} {
          lappend points {*}[dict get $spare_points "$kind $type"]
        }
      }
      set item [expr {$level eq "tone_partition" ? "distance" : $region eq "band" ? "band_distance" : "group_distance"}]
      if {$points eq ""} {
        dict lappend far $item "$region: no $type spare"
        puts [format "      %-18s no spare" $type]
        continue
      }
      if {$region_cells eq ""} {
        continue
      }
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      set worst -1.0
      foreach cell $region_cells {
        lassign $cell name x y
        set best 1e12
        set index 0
        foreach sx $xs sy $ys {
          set distance [expr {abs($x - $sx) + abs($y - $sy)}]
          if {$distance < $best} {
            set best $distance
            set nearest $index
          }
          incr index
        }
        if {$best > $worst} {
          set worst $best
          set worst_cell $cell
          set worst_spare [lindex $points $nearest]
        }
      }
      lassign $worst_cell cell_name cell_x cell_y
      lassign $worst_spare spare_name spare_x spare_y
      if {$limit eq "none"} {
        puts [format "      %-18s %7.1f um  %s %s to %s %s, not held" $type $worst $cell_name \
          [place_text $cell_x $cell_y] $spare_name [place_text $spare_x $spare_y]]
        continue
      }
      set judged [expr {$field eq "placed" && !($top_band eq "apart" && $region eq "band")}]
      set mark [expr {$worst <= $limit ? "" : $judged ? "FAIL" : "over"}]
      puts [format "      %-18s %7.1f um  %s %s to %s %s %s" $type $worst $cell_name \
        [place_text $cell_x $cell_y] $spare_name [place_text $spare_x $spare_y] $mark]
      if {$worst > $limit} {
        dict lappend far $item [format "%s %s %.1f um > %d um at %s" $region $type $worst $limit $cell_name]
      }
      set group [expr {$region eq "band" ? "band" : "groups"}]
      if {![dict exists $group_worst $group] || $worst > [dict get $group_worst $group]} {
        dict set group_worst $group $worst
      }
    }
  }
  set worst_text [join [lmap {group worst} $group_worst {format "%.1f um %s" $worst $group}] ", "]
  set all_far [concat {*}[dict values $far]]
  if {$field eq "free"} {
    report free_distance "worst $worst_text, [llength $all_far] over" "200 um band, 100 um groups" INFO
    detail $all_far
  } elseif {$level eq "tone_partition"} {
    report distance "worst $worst_text, [llength $all_far] over" \
      "200 um" [verdict [expr {$all_far eq "" && $worst_text ne ""}]]
    detail $all_far
  } else {
    # At the top the band and the groups are judged apart.
    foreach {item group limit_text} {band_distance band "200 um band" group_distance groups "100 um groups"} {
      set item_far [expr {[dict exists $far $item] ? [dict get $far $item] : {}}]
      set worst_group [expr {[dict exists $group_worst $group] ? [format "%.1f um" [dict get $group_worst $group]] : ""}]
      report $item "worst $worst_group, [llength $item_far] over" $limit_text \
        [verdict [expr {$item_far eq "" && $worst_group ne ""}]]
      detail $item_far
    }
  }
}

# RESET AND SCAN_EN TREES
# In a designed field a net of the reset or scan_en tree counts whether it
# feeds the pins themselves or only buffers of the same tree, because a tap
# on either carries the same signal. A reset net lies behind the reset
# synchronizer, a clock leaf feeds a functional flip-flop's CLK, and tie
# nets belong to no tree.
set net_kinds [dict create]
if {$designed} {
  set fed_by [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    set raw 0
    set kinds {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match sg13g2_tie* $master]} {
          set tied 1
        } elseif {[string match sg13g2_buf_* $master]} {
          set input [[$inst findITerm A] getNet]
          if {$input ne "NULL" && $input ne ""} {
            dict set fed_by [$net getName] [$input getName]
          }
        }
        continue
      }
      if {![$iterm isInputSignal] || ([string match spare_* [$inst getName]]
          && ![string match spare_load_* [$inst getName]])} {
        continue
      }
      if {[string match *reset_sync* [$inst getName]]} {
        set raw 1
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        switch -- $pin {
          RESET_B { lappend kinds reset }
          SCE { lappend kinds scan_en }
          CLK { lappend kinds clock }
        }
      } elseif {$pin eq "SCE" && [string match sg13g2_slgcp* $master]} {
        lappend kinds scan_en
      }
    }
    if {$tied} {
      continue
    }
    if {$raw} {
      set kinds [lsearch -all -inline -not -exact $kinds reset]
    }
    dict set net_kinds [$net getName] [lsort -unique $kinds]
  }

  foreach kind {reset scan_en} {
    set queue {}
    dict for {name kinds} $net_kinds {
      if {$kind in $kinds} {
        lappend queue $name
      }
    }
    while {$queue ne ""} {
      set queue [lassign $queue name]
      if {![dict exists $fed_by $name]} {
        continue
      }
      set input [dict get $fed_by $name]
      if {[dict exists $net_kinds $input] && $kind ni [dict get $net_kinds $input]} {
        dict lappend net_kinds $input $kind
        lappend queue $input
      }
    }
  }

}

# FREE LOADS
# Loads are input pins and output ports. Clock pins, antenna diodes and the
# inputs of clock-tree buffers are loads but not data pins. Clock-tree
# buffers include the tree's dummy loads, whose outputs are left open.
proc is_flop {master} {
  return [regexp {^sg13g2_s?df} [$master getName]]
}

proc is_tree_buffer {inst} {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne "" && [$net getSigType] ne "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Nearest pin of any kind, and nearest load pin, used spares aside.
proc pin_distance {net x y} {
  global used_set
  set any 1e12
  set load 1e12
  foreach iterm [$net getITerms] {
    if {[dict exists $used_set [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {$ok} {
      set distance [expr {abs([microns $px] - $x) + abs([microns $py] - $y)}]
      set any [expr {min($any, $distance)}]
      if {[$iterm isInputSignal]} {
        set load [expr {min($load, $distance)}]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set px [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set py [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      set any [expr {min($any, $distance)}]
      if {[$bterm getIoType] eq "OUTPUT"} {
        set load [expr {min($load, $distance)}]
      }
    }
  }
  return [list $any $load]
}

set load_faults {}
set load_changes {}
set net_free [dict create]
set net_islands [dict create]
set rows_seen [dict create]
set clock_distance [dict create]
foreach row $load_rows {
  dict with row {}
  set label "$island $kind $net"
  dict set rows_seen "$island $kind" 1
  if {$island ni $full} {
    lappend load_faults "$label: $island is no full island"
    continue
  }
  set found [$block findNet $net]
  if {$found eq "NULL" || $found eq ""} {
    lappend load_faults "$label: no such net"
    continue
  }
  set count 0
  set clock_pins 0
  set data_pins 0
  set reset_pins 0
  set enable_pins 0
  set used_pins 0
  foreach iterm [$found getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[dict exists $used_set [[$iterm getInst] getName]]} {
      incr used_pins
    }
    set master [[$iterm getInst] getMaster]
    set pin [$mterm getName]
    if {[$mterm getSigType] eq "CLOCK"} {
      if {[is_flop $master]} {
        incr clock_pins
      }
    } elseif {[$master getType] ne "CORE_ANTENNACELL" && ![is_tree_buffer [$iterm getInst]]} {
      incr data_pins
    }
    if {[is_flop $master] && $pin eq "RESET_B"} {
      incr reset_pins
    }
    if {$pin eq "SCE" && ([is_flop $master] || [string match sg13g2_slgcp* [$master getName]])} {
      incr enable_pins
    }
  }
  foreach bterm [$found getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  # A net that a fix joined may be full, and may have lost a load that a
  # used buffer took over. No other change is allowed.
  if {$count > 8 || ($count == 8 && $used_pins == 0)} {
    lappend load_faults "$label: $count loads"
  }
  if {$count - $used_pins > $loads} {
    lappend load_faults "$label: [expr {$count - $used_pins}] loads besides used spares, $loads recorded"
  }
  if {$count != $loads} {
    lappend load_changes "$label: $loads recorded, $count now, $used_pins of used spares"
  }
  dict set net_free $net [expr {8 - $count}]
  dict lappend net_islands $net $island
  switch -- $kind {
    clock {
      if {$clock_pins == 0 || $data_pins > 0} {
        lappend load_faults "$label: $clock_pins flip-flop clock pins, $data_pins data pins"
      }
    }
    reset {
      if {$reset_pins == 0 && !($designed && [dict exists $net_kinds $net] && "reset" in [dict get $net_kinds $net])} {
        lappend load_faults "$label: no flip-flop RESET_B"
      }
    }
    scan_en {
      if {$enable_pins == 0 && !($designed && [dict exists $net_kinds $net] && "scan_en" in [dict get $net_kinds $net])} {
        lappend load_faults "$label: no SCE pin"
      }
    }
    default {
      lappend load_faults "$label: unknown kind"
    }
  }

  # Distances are from the island's flip-flop to the nearest pin, driver
  # included or not. A record more than 20 um off both is stale.
  set flop [$block findInst spare_${island}_ff]
  if {$flop eq "NULL" || $flop eq ""} {
    foreach inst [dict get $members $island] {
      if {[is_flop [$inst getMaster]]} {
        set flop $inst
      }
    }
  }
  if {$flop eq "NULL" || $flop eq ""} {
    lappend load_faults "$label: island has no flip-flop"
    continue
  }
  lassign [pin_distance $found {*}[centre $flop]] to_pin to_load
  if {$distance_um < $to_pin - 20 || $distance_um > $to_load + 20} {
    lappend load_faults [format "%s: %.1f um to a pin, %.1f um to a load in the database, %.1f um recorded" \
      $label $to_pin $to_load $distance_um]
  }
  if {$kind eq "clock"} {
    set domain [expr {[dict exists $island_domain $island] ? [dict get $island_domain $island] : ""}]
    set key [expr {$clock eq $domain ? "domain" : "other"}]
    if {![dict exists $clock_distance $island $key] || $distance_um < [dict get $clock_distance $island $key]} {
      dict set clock_distance $island $key $distance_um
    }
  }
}

# The nearest leaf of the island's own clock decides, or of any clock when
# none of the island's domain is recorded.
set buffered 0
foreach island $full {
  foreach kind {clock reset scan_en} {
    if {![dict exists $rows_seen "$island $kind"]} {
      lappend load_faults "$island: no $kind row"
    }
  }
  if {![dict exists $clock_distance $island]} {
    continue
  }
  set leaf [dict get $clock_distance $island]
  set nearest [expr {[dict exists $leaf domain] ? [dict get $leaf domain] : [dict get $leaf other]}]
  set buffer [$block findInst spare_${island}_clkbuf4]
  if {$buffer ne "NULL" && $buffer ne ""} {
    incr buffered
  } elseif {$nearest > 100} {
    lappend load_faults [format "%s: clock leaf %.1f um away and no spare_%s_clkbuf4" $island $nearest $island]
  }
}
report free_loads "[llength $load_rows] rows, [llength $full] full islands, $buffered clock buffers, [llength $load_faults] faults" \
  "< 8 loads, own kind" [verdict [expr {$load_faults eq ""}]]
detail $load_faults
report load_changes "[llength [lsort -unique $load_changes]] rows changed since the spare stage" "<= 8 with used spares" INFO
detail [lsort -unique $load_changes]

# A free load serves one fix, so a net named by more islands than it has
# free loads is reported for the fix that uses it.
set crowded {}
dict for {net islands} $net_islands {
  set islands [lsort -unique $islands]
  set free [dict get $net_free $net]
  if {[llength $islands] > $free} {
    lappend crowded "$net: $free free, named by [llength $islands] islands ([join $islands { }])"
  }
}
report shared_loads "[llength $crowded] nets named by more islands than free loads" "" INFO
detail $crowded

# FREE LOADS IN THE DATABASE
# A designed field must offer every full island a reset net and a scan_en
# net with fewer than 8 loads whose nearest pin lies within 100 um of the
# island's flip-flop, found in the database whatever the record says.
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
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

proc pin_points {net} {
  global used_set
  set points {}
  foreach iterm [$net getITerms] {
    if {[dict exists $used_set [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {$ok} {
      lappend points [microns $px] [microns $py]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  return $points
}

set load_reach 100.0
if {$designed} {
  set free_nets [dict create reset {} scan_en {} clock {}]
  dict for {name kinds} $net_kinds {
    if {$kinds eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {[net_loads $net] >= 8} {
      continue
    }
    set points [pin_points $net]
    foreach kind $kinds {
      dict lappend free_nets $kind [list $name $points [net_loads $net]]
    }
  }

  # Every free net in reach of each island can be listed, for a planted
  # fault that fills them.
  set reach_list {}

  set reach_faults {}
  set far_leaves {}
  set worst [dict create reset {0.0 ""} scan_en {0.0 ""} clock {0.0 ""}]
  set reserved_faults {}
  foreach island $full {
    set flop [$block findInst spare_${island}_ff]
    if {$flop eq "NULL" || $flop eq ""} {
      lappend reach_faults "$island has no spare_${island}_ff"
      continue
    }
    lassign [centre $flop] fx fy
    foreach kind {reset scan_en clock} {
      set best 1e12
      set best_net ""
      foreach entry [dict get $free_nets $kind] {
        lassign $entry name points loads
        set nearest 1e12
        foreach {px py} $points {
          set nearest [expr {min($nearest, abs($px - $fx) + abs($py - $fy))}]
        }
        if {$nearest < $best} {
          set best $nearest
          set best_net $name
        }
        if {$nearest <= $load_reach} {
          lappend reach_list [format "%s %s %s %d %.1f" $island $kind $name $loads $nearest]
        }
      }
      if {$best > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $best $island]
      }
      if {$best <= $load_reach} {
        continue
      }
      set text [expr {$best_net eq "" ? "no free $kind net" : [format "nearest free %s net %s at %.1f um" \
        $kind $best_net $best]}]
      if {$kind eq "clock"} {
        lappend far_leaves "$island: $text, its flip-flop is clocked through its reserved BUF4"
      } else {
        lappend reach_faults "$island: $text"
      }
    }

    # The reserved BUF4 is the island's clkbuf4 where it has one, else its
    # buf4. It may serve only its own flip-flop's clock.
    set buffer [$block findInst spare_${island}_clkbuf4]
    if {$buffer eq "NULL" || $buffer eq ""} {
      set buffer [$block findInst spare_${island}_buf4]
    }
    if {$buffer eq "NULL" || $buffer eq ""} {
      lappend reserved_faults "$island has no BUF4"
    } elseif {[dict exists $used_set [$buffer getName]]} {
      set net [[$buffer findITerm X] getNet]
      set sinks {}
      if {$net ne "NULL" && $net ne ""} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend sinks [pin_name $iterm]
          }
        }
      }
      if {$sinks ne [list spare_${island}_ff/CLK]} {
        lappend reserved_faults "[$buffer getName] is used and drives [join $sinks {, }]"
      }
    }
  }
  foreach row $load_rows {
    if {[dict get $row kind] in {reset scan_en} && [dict get $row distance_um] > $load_reach} {
      lappend reach_faults [format "%s %s: %s recorded at %.1f um" [dict get $row island] [dict get $row kind] \
        [dict get $row net] [dict get $row distance_um]]
    }
  }
  if {[info exists ::env(SPARE_REACH_LIST)] && $::env(SPARE_REACH_LIST) ne ""} {
    set channel [open $::env(SPARE_REACH_LIST) w]
    puts $channel "# island kind net loads distance_um"
    puts $channel [join $reach_list "\n"]
    close $channel
  }
  set worst_text [join [lmap kind {reset scan_en} {format "%s %.1f um (%s)" $kind {*}[dict get $worst $kind]}] ", "]
  report load_reach "$worst_text, [llength $reach_faults] faults" \
    [format "< 8 loads within %.0f um" $load_reach] [verdict [expr {$reach_faults eq "" && $full ne ""}]]
  detail $reach_faults
  report reserved_buf4 [format "%d islands, free clock leaf at most %.1f um (%s)" [llength $full] \
    {*}[dict get $worst clock]] "clock of its own flip-flop only" [verdict [expr {$reserved_faults eq ""}]]
  detail [concat $reserved_faults $far_leaves]
}

if {$top_band eq "only" && !$band_judged} {
  give_up "the top band's distance was not measured"
}
set scope [dict get {"" "" apart " (top band's distance apart)" only " (top band's distance)"} $top_band]
if {$failures == 0} {
  puts "SPARE FIELD$scope PASS"
  exit 0
}
puts "SPARE FIELD$scope FAIL"
exit 1
