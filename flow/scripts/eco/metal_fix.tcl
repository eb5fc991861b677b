source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set ::units [$block getDbUnitsPerMicron]

proc fail {message} {
  error "METAL: $message"
}

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set ::inst_names [lmap inst [$block getInsts] {$inst getName}]
proc find_flop {pattern} {
  set found {}
  foreach name [lsearch -all -inline -glob $::inst_names $pattern] {
    set inst [$::block findInst $name]
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one flip-flop matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no cell driver"
}

# The one load of a net on the given pin of a cell whose master matches.
proc load_on {net master_pattern pin} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $master_pattern [[$inst getMaster] getName]]
        && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "net [$net getName]: expected one $master_pattern load on pin $pin, found [llength $found]"
  }
  return [lindex $found 0]
}

# Follows repeaters from a net to the net that they drive last.
proc after_buffers {net} {
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1 || [net_loads $net] != 1} {
      return $net
    }
    set net [pin_net [lindex $buffers 0] X]
  }
}

# Follows repeaters from a net back to the net that feeds them.
proc before_buffers {net} {
  while {[string match sg13g2_buf_* [[[driver $net] getMaster] getName]]} {
    set net [pin_net [driver $net] A]
  }
  return $net
}

# RELEASE STATE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# TAPPED NETS
# The fix reads the release netlist's own decode, found from the registers
# whose names synthesis keeps. Every step checks the cell and pin that it
# expects and stops otherwise.
# init_done itself carries the partition's critical path to the chain
# answer (+0.217 ns in release 1.2), and one more load and its wire took it
# to -0.053 ns, so the fix reads init_done inverted, which has 1.5 ns.
set coef_write [pin_net [find_flop {u_pipe_control.coef_write$_DFF*}] Q]
set init_done [pin_net [find_flop {u_bank_access.init_done$_DFF*}] Q]
set init_done_n [pin_net [load_on $init_done sg13g2_inv_* A] Y]

# The write data bit b reaches the decode inverted, through the o21ai that
# selects the broadcast or the unicast slot, and one inverter restores it.
proc write_data {bit} {
  set slot [pin_net [find_flop "u_chain.cast_reg_wdata\\\\\\\[$bit\\\\\\\]\$_DFF*"] Q]
  set inverted [after_buffers [pin_net [load_on $slot sg13g2_o21ai_* A1] Y]]
  return [pin_net [load_on $inverted sg13g2_inv_* A] Y]
}
set write_data_1 [write_data 1]
set write_data_2 [write_data 2]

# seq_error holds through an o21ai whose inputs are the inverted STATUS
# address decode and the inverted write of bit 1; its read select is the
# same decode, inverted once more.
set seq_error [pin_net [find_flop {u_regs.seq_error$_DFF*}] Q]
set seq_hold [load_on $seq_error sg13g2_o21ai_* B1]
set seq_read [load_on $seq_error sg13g2_a22oi_* B1]
set status_select [pin_net $seq_read B2]
set status_driver [driver $status_select]
if {![string match sg13g2_inv_* [[$status_driver getMaster] getName]]} {
  fail "the STATUS read select [$status_select getName] is not driven by an inverter"
}
set status_select_n [pin_net $status_driver A]
set hold_inputs [list [pin_net $seq_hold A1] [pin_net $seq_hold A2]]
set index [lsearch $hold_inputs $status_select_n]
if {$index < 0} {
  fail "the seq_error hold gate does not read the STATUS decode [$status_select_n getName]"
}
set clear_1_n [lindex $hold_inputs [expr {1 - $index}]]
set clear_gate [driver $clear_1_n]
if {![string match sg13g2_nand2_* [[$clear_gate getMaster] getName]]} {
  fail "the seq_error clear [$clear_1_n getName] is not driven by a nand2"
}
set clear_inputs [list [pin_net $clear_gate A] [pin_net $clear_gate B]]
set index [lsearch $clear_inputs $write_data_1]
if {$index < 0} {
  fail "the seq_error clear does not read write data bit 1 [$write_data_1 getName]"
}
set register_write [lindex $clear_inputs [expr {1 - $index}]]
set write_driver [driver $register_write]
if {![string match sg13g2_inv_* [[$write_driver getMaster] getName]]} {
  fail "the register write [$register_write getName] is not driven by an inverter"
}
set register_write_n [pin_net $write_driver A]

# The register read is the unicast slot served and not a write: a nor2 of
# unicast_write, inverted once after its repeaters. The inverted read must
# reach the gate in front of up_rdata_out[2].
set unicast_write [pin_net [find_flop {u_chain.unicast_write$_DFF*}] Q]
set register_read [after_buffers [pin_net [load_on $unicast_write sg13g2_nor2_* A] Y]]
set register_read_n [pin_net [load_on $register_read sg13g2_inv_* A] Y]
set answer_flop [find_flop {u_chain.up_rdata_out\\\[2\\\]$_DFF*}]
set answer_data [pin_net $answer_flop D]
set answer_gate [driver [before_buffers $answer_data]]
if {[before_buffers [pin_net $answer_gate A1]] ne $register_read_n} {
  fail "the answer bit 2 gate [$answer_gate getName] does not read the register read [$register_read_n getName]"
}

# ISLANDS
# The flip-flop and its logic come from the full island nearest to
# part_regs and the coef_write register; the answer multiplexer from the
# island nearest to the answer register.
proc island_cell {island role} {
  set inst [$::block findInst spare_${island}_${role}]
  if {$inst eq "NULL"} {
    fail "spare island $island has no $role"
  }
  set tie [pin_net [$::block findInst spare_${island}_tielo] L_LO]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      fail "spare_${island}_${role}/[[$iterm getMTerm] getName] is not on its tie net"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "spare_${island}_${role} is already used"
    }
  }
  return $inst
}

set islands {}
set source [open $results/spare_islands.csv]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] name kind
  if {$kind eq "full"} {
    lappend islands $name
  }
}
close $source

proc nearest_island {islands targets} {
  set best ""
  foreach island $islands {
    set ff [$::block findInst spare_${island}_ff]
    set total 0.0
    foreach target $targets {
      set total [expr {$total + [distance $ff $target]}]
    }
    if {$best eq "" || $total < [lindex $best 1]} {
      set best [list $island $total]
    }
  }
  return [lindex $best 0]
}
set regs_flop [find_flop {u_regs.seq_error$_DFF*}]
set write_flop [find_flop {u_pipe_control.coef_write$_DFF*}]
set island [nearest_island $islands [list $regs_flop $write_flop]]
set answer_island [nearest_island $islands [list $answer_flop]]
puts "METAL: flip-flop island $island, answer island $answer_island"

set flop [island_cell $island ff]
set write_inv [island_cell $island inv_a]
set clear_nand [island_cell $island nand3]
set set_aoi [island_cell $island aoi21]
set hold_nand [island_cell $island nand2]
set next_oai [island_cell $island oai21]
set read_nor [island_cell $island nor2]
set scan_buffer [island_cell $island buf4]
set far_buffer [island_cell $island mux2]
set answer_mux [island_cell $answer_island mux2]

# FREE LOADS
# The island's clock leaf and reset net recorded by the spare stage.
set free [dict create]
set source [open $results/spare_loads.csv]
gets $source
while {[gets $source line] >= 0} {
  lassign [split $line ,] name kind clock net
  if {$name eq $island && ($kind ne "clock" || $clock eq "clk_core")} {
    dict set free $kind $net
  }
}
close $source
foreach kind {clock reset} {
  if {![dict exists $free $kind]} {
    fail "island $island has no recorded $kind load"
  }
  set net [$block findNet [dict get $free $kind]]
  if {$net eq "NULL" || [net_loads $net] >= 8} {
    fail "the recorded $kind net of island $island is missing or full"
  }
  dict set free $kind $net
}
set clock_leaf [dict get $free clock]
set reset [dict get $free reset]

# SCAN LINK
# The flip-flop goes between a flop of its own clock leaf and the scan flop
# that feeds that flop's SCD, so both links keep the leaf's timing. The
# island's buffer takes over that flop's scan enable load and adds the new
# one, which keeps every scan enable net at 8 loads.
set link ""
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  set previous ""
  foreach source_iterm [[pin_net $inst SCD] getITerms] {
    if {[$source_iterm isOutputSignal]} {
      set previous [$source_iterm getInst]
    }
  }
  if {$previous eq "" || ![string match sg13g2_sdfrbpq* [[$previous getMaster] getName]]
      || [[$previous findITerm Q] getNet] ne [pin_net $inst SCD]} {
    continue
  }
  if {$link eq "" || [distance $inst $flop] < [distance $link $flop]} {
    set link $inst
  }
}
if {$link eq ""} {
  fail "no flop on [$clock_leaf getName] is fed directly by a scan flop"
}
set link_scan_in [pin_net $link SCD]

# The chain of the link, followed from the link to its scan output. A hop
# goes through a flop's SCD, a lockup latch or repeaters.
proc chain_hops {net} {
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend hops [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdfrbpq* $master]} {
      lappend hops [list net [pin_net $inst Q]]
    } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
      lappend hops [list net [pin_net $inst Q]]
    }
  }
  return $hops
}

proc repeated {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set output [[[$iterm getInst] findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[llength [chain_hops $output]] > 0} {
        lappend found $output
      } elseif {$depth > 0} {
        lappend found {*}[repeated $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc next_in_chain {net} {
  set hops [chain_hops $net]
  if {[llength $hops] == 0} {
    foreach output [repeated $net 4] {
      lappend hops [list net $output]
    }
  }
  if {[llength $hops] != 1} {
    fail "the scan chain forks or ends at net [$net getName]"
  }
  return [lindex $hops 0]
}

set net [pin_net $link Q]
for {set step 0} {$step < 100000} {incr step} {
  lassign [next_in_chain $net] kind net
  if {$kind eq "port"} {
    break
  }
}
if {![regexp {^scan_out\[(\d+)\]$} $net -> link_chain]} {
  fail "the chain of [$link getName] ends at $net"
}
puts "METAL: scan link on chain $link_chain"

set link_scan_enable [pin_net $link SCE]
puts "METAL: scan link [[driver $link_scan_in] getName] -> [$link getName]"

# TAP COUNT
set taps [list \
  coef_write $coef_write init_done_n $init_done_n register_write_n $register_write_n \
  status_select $status_select status_select_n $status_select_n write_data_2 $write_data_2 \
  register_read_n $register_read_n answer_data $answer_data clock_leaf $clock_leaf \
  reset $reset scan_enable $link_scan_enable scan_in $link_scan_in]
set added [dict create coef_write 2 init_done_n 1 register_write_n 1 status_select 1 \
  status_select_n 1 write_data_2 1 register_read_n 1 answer_data 0 clock_leaf 1 reset 1 \
  scan_enable 0 scan_in 0]
set tap_file [open $results/metal_taps.csv w]
puts $tap_file "role,net,loads_before,loads_after"
foreach {role net} $taps {
  set loads [net_loads $net]
  set after [expr {$loads + [dict get $added $role]}]
  puts $tap_file "$role,[$net getName],$loads,$after"
  if {$after > 8} {
    fail "$role net [$net getName] would have $after loads"
  }
}
close $tap_file

# CONNECTIONS
global_route -start_incremental
set touched [dict create]
foreach {role net} $taps {
  dict set touched [$net getName] $net
}
foreach name [list $island $answer_island] {
  set tie [pin_net [$block findInst spare_${name}_tielo] L_LO]
  dict set touched [$tie getName] $tie
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name $net
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set updated [new_net metal_coef_updated]
set register_write_p [new_net metal_register_write]
set clear_n [new_net metal_clear_n]
set set_n [new_net metal_set_n]
set hold_n [new_net metal_hold_n]
set next_p [new_net metal_next]
set read_select [new_net metal_read_select]
set answer_next [new_net metal_answer_next]
set scan_enable [new_net metal_scan_enable]
set updated_far [new_net metal_coef_updated_far]

# next = set | (coef_updated & ~clear), with set = coef_write | ~init_done
# and clear = a write of 1 to STATUS bit 2. The a21oi and the o21ai take one
# net on both of their paired inputs, as a nor2 and a nand2.
attach $write_inv A $register_write_n
attach $write_inv Y $register_write_p
attach $clear_nand A $register_write_p
attach $clear_nand B $status_select
attach $clear_nand C $write_data_2
attach $clear_nand Y $clear_n
attach $set_aoi A1 $coef_write
attach $set_aoi A2 $coef_write
attach $set_aoi B1 $init_done_n
attach $set_aoi Y $set_n
attach $hold_nand A $updated
attach $hold_nand B $clear_n
attach $hold_nand Y $hold_n
attach $next_oai A1 $set_n
attach $next_oai A2 $set_n
attach $next_oai B1 $hold_n
attach $next_oai Y $next_p

# flip-flop
attach $flop D $next_p
attach $flop CLK $clock_leaf
attach $flop RESET_B $reset
attach $flop Q $updated
attach $scan_buffer A $link_scan_enable
attach $scan_buffer X $scan_enable
attach $link SCE $scan_enable
attach $flop SCE $scan_enable
attach $flop SCD $link_scan_in
attach $link SCD $updated

# bit 2 of the partition's own STATUS read
# The flag reaches the answer island through the island's multiplexer, all
# three inputs on the flag, as a buffer. Hung on the flip-flop's own net, the
# 500 um wire broke the antenna rule at a gate input beside the flop, and
# no jumper cured it.
attach $far_buffer A0 $updated
attach $far_buffer A1 $updated
attach $far_buffer S $updated
attach $far_buffer X $updated_far
attach $read_nor A $register_read_n
attach $read_nor B $status_select_n
attach $read_nor Y $read_select
attach $answer_mux A0 $answer_data
attach $answer_mux A1 $updated_far
attach $answer_mux S $read_select
attach $answer_mux X $answer_next
attach $answer_flop D $answer_next

# ROUTING
# Every changed net loses its wires and is routed again on Metal1 to Metal5.
# Antennas are repaired by jumpers only, since a diode is a base-layer change.
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set touched_file [open $results/metal_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file
global_route -end_incremental
detailed_route -output_drc $reports/6_metal_drc.rpt -verbose 1

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/6_metal_drc.rpt -verbose 1
}
if {[check_antennas -verbose]} {
  write_db $results/6_1_metal_failed.odb
  fail "antenna violations remain after three rounds of jumpers"
}

# BASE LAYERS
# Every cell, fill included, is where release 1.2 put it.
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    puts "METAL: new cell $name"
    incr changes
  } elseif {[dict get $before $name] ne $now} {
    puts "METAL: cell $name changed from [dict get $before $name] to $now"
    incr changes
  }
}
if {$changes > 0 || [dict size $before] != [llength [$block getInsts]]} {
  fail "$changes cells added, moved or resized"
}

# RECORDS
set cell_file [open $results/metal_cells.csv w]
puts $cell_file "instance,cell,pin,net"
foreach inst [list $write_inv $clear_nand $set_aoi $hold_nand $next_oai $flop $scan_buffer $far_buffer $read_nor \
    $answer_mux] {
  foreach iterm [$inst getITerms] {
    if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0 && [$iterm getNet] ne "NULL"} {
      puts $cell_file "[$inst getName],[[$inst getMaster] getName],[[$iterm getMTerm] getName],[[$iterm getNet] getName]"
    }
  }
}
close $cell_file
puts "METAL: [dict size $touched] nets routed again"

# One more flop on the link's chain.
set source [open $results/scan_chains.txt]
set lines [split [string trim [read $source]] "\n"]
close $source
set target [open $results/scan_chains.txt w]
set found 0
foreach line $lines {
  if {[regexp {^(\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock from to flops] && $index == $link_chain} {
    set line "$index $clock $from $to [expr {$flops + 1}]"
    incr found
  }
  puts $target $line
}
close $target
if {$found != 1} {
  fail "scan_chains.txt has no chain $link_chain"
}

write_db $results/6_1_fill.odb
