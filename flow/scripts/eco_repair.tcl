source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# ROUTED PARASITICS
# Slew and capacitance are judged on the routed wires, with ground and
# coupling capacitance 12% up at the slow corner, as sign-off extracts it. At
# nominal RC the ECO of run p38 left an SRAM input at 0.633 ns against its
# 0.595 ns limit, which sign-off then found. The flow's extraction is scaled
# in the file, because extracting in this session leaves wires that the
# router then refuses (DRT-1010).
proc scale_spef {from to factor} {
  set source [open $from]
  set target [open $to w]
  set section ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
      if {$section eq "D_NET" && [regexp {^(\S+\s+\S+\s+)(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {$value * $factor}]$tail"
      }
    } elseif {$section eq "CAP" && [regexp {^(\S+\s.*\s)(\S+)$} $line -> head value]} {
      set line "$head[expr {$value * $factor}]"
    }
    puts $target $line
  }
  close $source
  close $target
}
set_propagated_clock [all_clocks]
scale_spef $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_eco_slow.spef 1.12
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
puts "Before the change"
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# repair_design answered the one miss of run p33 with 19 new buffers, and
# sign-off then found nine SRAM inputs over their limit. Only the driver of
# each pin over its limit is resized instead, in place, so that no other net
# moves. Fillers make room, and the changed nets lose their wires, so that
# the router lays them again.
report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/6_eco_violators.rpt
set block [ord::get_db_block]
set drivers [dict create]
set source [open $::env(RESULTS_DIR)/6_eco_violators.rpt]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict set drivers [[$other getInst] getName] [$other getInst]
    }
  }
}
close $source
remove_fillers
global_route -start_incremental
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {![regsub {^sg13g2_buf_[124]$} $master sg13g2_buf_8 stronger]} {
    error "ECO: the driver $name ($master) of a pin over its limit is no small buffer"
  }
  puts "ECO: $name $master to $stronger"
  replace_cell [get_cells [$inst getName]] $stronger
}

# PARTITION CLOCK PINS
# The top balances each partition's clock pin on placement estimates, which
# differed from the routed wires by up to 0.3 ns on the long branches. Run
# t18 left u_part0's pin 0.11 ns ahead of the mean of the four, and flat
# timing then missed the tone input of u_part0 by 0.014 ns. A pin more than
# half a buffer ahead of the mean gets buffers in front of it.
set partitions [get_cells -quiet -filter "ref_name == tone_partition" *]
if {[llength $partitions]} {
  set arrivals [dict create]
  foreach cell $partitions {
    set name [get_full_name $cell]
    dict set arrivals $name [get_property [get_pins $name/clk_core] arrival_max_rise]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set trim_delay 0.1
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($pin_mean - $arrival) / $trim_delay))}]
    puts [format "ECO: %s clock pin at %.3f ns, mean of the pins %.3f ns, %d buffers" $name $arrival $pin_mean $count]
    lassign [[[$block findInst $name] findITerm clk_core] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/clk_core] \
        -buffer_name ${name}_clock_trim_$index -net_name ${name}_clock_trim_net \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron]) + 5.0}]]
    }
  }
}

# SETUP
# Sign-off's extra capacitance can leave a path short at the slow corner
# where a weak gate drives a long wire (run t18: -0.027 ns behind a nor2_1,
# a nand2_1 and an a21oi_1, each at over 1 ns of slew). Gates on such paths
# are only upsized, with no new buffers, so that few nets are routed again.
puts "Setup before the change"
report_worst_slack -max
repair_timing -setup -setup_margin 0.05 -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap -verbose
puts "Setup after the change"
report_worst_slack -max

# Every net of a cell that was resized, or that legalization moved, loses its
# wires, so that the router lays them again.
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: $changed cells resized or moved"
global_route -end_incremental

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# The router's cleanup can lengthen other nets, so antennas are checked and
# repaired again, as after the first routing.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
if {[check_antennas]} {
  error "ECO: antenna violations remain after three rounds"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_eco.odb
