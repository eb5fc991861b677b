source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)

# SHIFT CONSTRAINTS
# The level's own shift mode, on the built tree, with both corners. The flow
# reads its constraints from the results folder, so a copy goes there.
set ::clock_tree_built 1
file copy -force [file dirname $::env(FLOW_DIR)]/constraints/$::env(DESIGN_NAME).shift.sdc \
  $::env(RESULTS_DIR)/shift_mode.sdc
load_design $stage.odb shift_mode.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/scan_timing_$stage.rpt w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}

proc worst {args} {
  set path [lindex [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%+.3f ns at %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

# SCAN ENABLE
# Setup at the slow corner and hold at the fast one, at every scan flop and
# clock gate that the port reaches.
set enable [get_ports scan_en]
foreach corner {slow fast} {
  line "scan_en $corner: setup [worst -from $enable -path_delay max -scenes $corner], hold [worst -from $enable -path_delay min -scenes $corner]"
}
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *] -filter "lib_pin_name == SCE"]
if {[llength $gates]} {
  line "scan_en setup slow, clock gates: [worst -from $enable -to $gates -path_delay max -scenes slow]"
  line "scan_en hold fast, clock gates: [worst -from $enable -to $gates -path_delay min -scenes fast]"
}
set tree [get_cells -quiet scan_enable_*]
line "scan_en tree: [llength $tree] buffers"
report_checks -from $enable -path_delay max -scenes slow -fields {slew cap fanout} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/scan_enable_$stage.rpt

proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    if {[dict exists $corners slow]} {
      return [expr {[dict get $corners slow] * 1e9}]
    }
  }
  puts "no slow arrival at [get_full_name $pin]: $found"
  return nan
}

# LOCKUP LATCHES
# The hop into each latch from its segment's last flop, and out of it to the
# next segment or the scan output.
foreach latch [lsort -dictionary [lmap cell [get_cells -quiet scan_lockup_*] {
  expr {[string match sg13g2_dl* [get_property $cell ref_name]] ? [get_full_name $cell] : [continue]}}]] {
  set d [get_pins $latch/D]
  set q [get_pins $latch/Q]
  set into [lindex [find_timing_paths -to $d -path_delay max -scenes slow] 0]
  set flop [get_cells -of_objects [[[$into path] start_path] pin]]
  set flop_clock [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  line [format "%s clock: GATE_N %.3f ns, last flop %s %.3f ns (slow)" $latch \
    [slow_arrival [get_pins $latch/GATE_N]] [get_full_name $flop_clock] [slow_arrival $flop_clock]]
  foreach {side pins} [list in [list -to $d] out [list -through $q]] {
    foreach corner {slow fast} {
      line "$latch $side $corner: setup [worst {*}$pins -path_delay max -scenes $corner], hold [worst {*}$pins -path_delay min -scenes $corner]"
    }
  }
}

# PARTITION SCAN OUTPUTS
# At the top, the hop from each partition's lockup latch to the next segment,
# the last one through the return route to the band.
foreach pin [lsort -dictionary [lmap pin [get_pins -quiet u_part*/scan_out*] {get_full_name $pin}]] {
  set through [get_pins $pin]
  foreach corner {slow fast} {
    line "$pin $corner: setup [worst -through $through -path_delay max -scenes $corner], hold [worst -through $through -path_delay min -scenes $corner]"
  }
}
close $report
