source [file join [file dirname [info script]] common.tcl]

session {
  read_routed

  # CONSTRAINTS
  # The flow's final constraints without driving cells, as for the partition,
  # because write_timing_model would count the clock port's driving cell into
  # every arc.
  set flow_sdc [open [input $results/6_final.sdc]]
  set sdc $work_dir/${level}_${corner}_views.sdc
  set target [open $sdc w]
  foreach line [split [read $flow_sdc] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $flow_sdc
  close $target
  read_sdc $sdc

  # ROUTED PARASITICS
  # The corner's own extraction, the one handed off beside the view.
  read_spef [input [spef_path $level $corner]]
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # VIEWS
  file mkdir $views
  write_timing_model -scene $corner $views/${level}_$corner.lib
  record view $views/${level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    record view $views/$level.lef
  }

  # MEAN REGISTER LATENCY
  # Each clock's mean arrival at the level's own registers, macros left out.
  source /opt/signoff/sdc.tcl
  set latency [open $views/${level}_${corner}_latency.txt w]
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set mean [mean_clock_arrival $clock]
    puts $latency [format "%s %.4f" $clock $mean]
    record latency $clock $mean
  }
  close $latency
}
