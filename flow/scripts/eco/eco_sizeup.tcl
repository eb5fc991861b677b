source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# ROUTED PARASITICS
# The functional ECO places its cells at the smallest drive. On the routed
# wires, with capacitance 12% up at the slow corner as sign-off extracts it,
# run b5 missed setup by 0.19 ns behind them, where placement parasitics
# showed 0.45 ns to spare. The flow's extraction is scaled in the file, as in
# the release's own ECO stage.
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

# Mode func, so the flip-flops' scan inputs are not timed.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -to [get_pins -hierarchical */SCD]

set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The router follows every change from here on. The fill goes first and
# comes back after the routing.
remove_fillers
global_route -start_incremental

# SLEW
# A rerouted neighbour can push a release net past its slew limit (run b5:
# an SRAM data input 0.0001 ns over). The driver of each pin over its limit
# is upsized in place, which the sign-off configuration lists.
report_check_types -max_slew -max_capacitance -violators > $::env(RESULTS_DIR)/6_eco_sizeup_violators.rpt
set drivers [dict create]
set source [open $::env(RESULTS_DIR)/6_eco_sizeup_violators.rpt]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  foreach other [[[$inst findITerm $pin] getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict set drivers [[$other getInst] getName] [$other getInst]
    }
  }
}
close $source
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {![regsub {^sg13g2_buf_[124]$} $master sg13g2_buf_8 stronger] && ![regsub {_1$} $master _2 stronger]} {
    error "ECO: no stronger cell for the driver $name ($master) of a pin over its limit"
  }
  puts "ECO: $name $master to $stronger"
  replace_cell [get_cells [$inst getName]] $stronger
}

# SIZING
# Only the ECO's own cells are upsized, with no new buffers; every other cell
# keeps its master.
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "ECO: setup before the sizing"
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SIZEUP_MARGIN) -sequence sizeup -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_crit_vt_swap -verbose
puts "ECO: setup after the sizing"
report_worst_slack -max
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Every net of a resized cell loses its wires, so that the router lays them
# again.
set locked {}
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]] && ![dict exists $drivers [$inst getName]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  if {![string match ${prefix}* $name] && ![dict exists $drivers $name]} {
    error "ECO: release cell $name changed"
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
