source [file join [file dirname [info script]] common.tcl]

set mode [setting HANDOFF_MODE]

session {
  # ABSTRACTS
  # The netlist is linked against the cells' abstracts, the top's against the
  # partition's handed-off abstract and timing model.
  set netlist [input $views/$level.v]
  set macros [sram_masters $netlist]
  read_lef [input $platform_dir/lef/sg13g2_tech.lef]
  read_lef [input $platform_dir/lef/sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [input $sram_dir/lef/$macro.lef]
  }
  read_libraries $macros
  if {$level eq "symbol_aligner"} {
    read_lef [input $out_dir/tone_partition/tone_partition.lef]
    read_partition_liberty
  }
  read_verilog $netlist
  link_design $level

  # CONSTRAINTS
  read_sdc [input $views/$level.$mode.$corner.sdc]
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef [input [spef_path $level $corner]]

  # FIGURES
  # A driver without parasitics whose net reaches no load, a dummy clock load
  # or an unused partition output, is counted apart.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> count unannotated partial]} {
    error "parasitic annotation report unreadable"
  }
  set names [regexp -all -inline -line {^\s+\S+$} $unannotated]
  if {[llength $names] != $count} {
    error "parasitic annotation report lists [llength $names] unannotated drivers, not $count"
  }
  set loaded 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      incr loaded
    }
  }
  record annotation $loaded [expr {$count - $loaded}] $partial
  foreach {check side} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      error "no constrained $check path"
    }
    record slack $check [ns [$worst slack]] [sta::endpoint_violation_count $side]
    report_checks -path_delay $side -format full_clock_expanded -digits 3
  }
}
