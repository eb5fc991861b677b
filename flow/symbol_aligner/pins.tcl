set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Centre of a partition pin in the block's coordinates.
proc partition_pin {index pin} {
  set inst [[ord::get_db_block] findInst u_part$index]
  set box [[[$inst getMaster] findMTerm $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}] \
    [expr {($y + ([$box yMin] + [$box yMax]) / 2) / double($dbu)}]]
}

# Pins along the north or south edge from x on, one step apart.
proc place_row {names edge x step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) - 0.4 : 0.4}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.8} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# TONE PORTS
# Each partition's tone pins face the block's west and east edges at the
# same heights, so a tone crosses the side strip on one Metal3 track through
# its port buffer.
foreach index {0 1 2 3} {
  foreach port [concat [ports tin${index}_*] [ports tout${index}_*]] {
    set pin [regsub {^(tin|tout)[0-3]_} $port {\1_}]
    lassign [partition_pin $index $pin] x y
    set x [expr {[string match tin* $port] ? 0.4 : $die_width - 0.4}]
    place_pin -pin_name $port -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2} \
      -force_to_die_boundary
  }
}

# CORE CLOCK
# The clk_core trunk runs in the west strip. Its pin sits at the channel
# between u_part1 and u_part2, the nearest channel to mid-height.
set channel_bottom [[[$block findInst u_part2] getBBox] yMax]
set channel_top [[[$block findInst u_part1] getBBox] yMin]
set y [expr {round(($channel_bottom + $channel_top) / 2.0 / $dbu / 0.42) * 0.42}]
place_pin -pin_name clk_core -layer Metal3 -location [list 0.4 $y] \
  -pin_size {0.8 0.2} -force_to_die_boundary

# NORTH EDGE
# Ring, strobe, the other clocks and resets, test controls and the scan
# ports, with the ring node's frame ports in the middle of the band. Every
# chain returns to the band, so its scan output sits beside its scan input.
set north [concat [ports ring_id*] [ports ring_in_*] [ports ring_out_*] \
  clk_ring rst_ring_n clk_afe rst_afe_n rst_core_n sf_strobe test_mode scan_en \
  [ports scan_in*] [ports scan_out*]]
set step 1.92
set x [expr {round(($die_width - [llength $north] * $step) / 2 / 0.48) * 0.48}]
place_row $north north $x $step

# SOUTH EDGE
# The NCO port sits at the east end, where its route comes down the east strip.
set nco [concat nco_valid nco_ready [ports nco_word*]]
set x [expr {round(($die_width - 40.0 - [llength $nco] * $step) / 0.48) * 0.48}]
place_row $nco south $x $step
