source [file join [file dirname [info script]] load.tcl]

proc path_ends {side count args} {
  return [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack {*}$args]
}

proc startpoint {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}

proc endpoint {path_end} {
  return [get_full_name [$path_end pin]]
}

session {
  read_netlists
  constrain $level

  # WORST SLACK
  # Setup is judged at the slow corner only, hold at both.
  set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set worst [lindex [path_ends $side 1] 0]
    if {$worst eq ""} {
      fail "no constrained $check path in $mode at $corner"
    }
    record slack $check $mode $corner [ns [$worst slack]] [startpoint $worst] [endpoint $worst] \
      [sta::endpoint_violation_count $side] [format %.3f [total_negative_slack -$side]]
    puts "Worst $check path, $mode, $corner"
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }

  # SCAN ENABLE
  # In shift the enable is a timed input, checked at every scan flop and
  # clock gate of the flat block, partitions included.
  if {$mode eq "shift"} {
    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      set worst [lindex [path_ends $side 1 -from [get_ports scan_en]] 0]
      if {$worst eq ""} {
        fail "no $check path from scan_en in $mode at $corner"
      }
      record enable $check $mode $corner [ns [$worst slack]] [endpoint $worst]
    }
  }

  # PARTITION BOUNDARIES
  # Paths through the partition's pins, which are hierarchical in the flat
  # netlist. Each path between two partitions shows at both.
  if {$level eq "symbol_aligner"} {
    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      foreach partition $partitions {
        set pins [get_pins $partition/*]
        set ends [lrange [path_ends $side 3 -through $pins] 0 2]
        foreach path_end $ends {
          record boundary $partition $check $mode $corner [ns [$path_end slack]] \
            [startpoint $path_end] [endpoint $path_end]
        }
        if {$ends ne ""} {
          puts "Worst $check path through the pins of $partition, $mode, $corner"
          report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 3
        }
      }
    }
  }
}
