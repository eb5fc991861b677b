source [file join [file dirname [info script]] load.tcl]

proc worst_path {args} {
  return [lindex [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args] 0]
}

proc precise_ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# SRAM CHECKS
# Read setup through the SRAM's outputs at the slow corner, setup at its
# inputs at the slow corner and hold there at both. A check without a path is
# recorded as none, which fails the check.
proc record_paths {memory state} {
  global corner
  set name [get_full_name $memory]
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set inputs {}
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set checks [list input_hold [list min -to $inputs]]
  if {$corner eq "slow"} {
    set checks [list read_setup [list max -through $outputs] input_setup [list max -to $inputs] {*}$checks]
  }
  foreach {check query} $checks {
    lassign $query side option pins
    set path_end ""
    if {$pins ne ""} {
      set path_end [worst_path -path_delay $side $option $pins]
    }
    if {$path_end eq ""} {
      record path $name $corner $check $state none
      continue
    }
    record path $name $corner $check $state [ns [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]
  }
}

# WHAT-IF AT THE REGISTER MEAN
# The wire arc into A_CLK gets its own delay plus the shift, early and late,
# at both edges. This moves only that pin's clock, with the routed
# parasitics left as they are everywhere else. The early and late derates
# (0.95 and 1.05) scale the shift, so the midpoint arrival moves by the shift.
proc shift_clock {clock_pin shift} {
  set edges {}
  foreach edge [get_timing_edges -to $clock_pin] {
    if {[$edge role] eq "wire"} {
      lappend edges $edge
    }
  }
  if {[llength $edges] != 1} {
    fail "[llength $edges] wires into [get_full_name $clock_pin], one expected"
  }
  set edge [lindex $edges 0]
  set driver [$edge from_pin]
  foreach arc [$edge timing_arcs] {
    foreach side {min max} {
      set delay [expr {[$edge arc_delay $arc [sta::cmd_scene] $side] + $shift}]
      set_assigned_delay -net -[$arc to_edge_name] -$side -from $driver -to $clock_pin [expr {$delay * 1e9}]
    }
  }
  sta::worst_slack_cmd max
}

# Removes every assigned delay, which is safe because the session assigns
# none but the shift.
proc unshift_clocks {} {
  sta::remove_delay_slew_annotations
  sta::worst_slack_cmd max
}

session {
  load_design
  set flops [register_arrivals flops]

  # LEVELS
  # Each SRAM is compared with the registers of its own level, the top's
  # SRAMs with the top's own registers.
  if {$level eq "symbol_aligner"} {
    set groups {}
    foreach partition $partitions {
      dict set groups $partition [list $partition/clk_core [dict filter $flops key $partition/*]]
    }
    dict set groups top [list clk_core [dict filter $flops script {pin time} {
      expr {![string match u_part?/* $pin]}
    }]]
  } else {
    set groups [dict create $level [list clk_core $flops]]
  }
  set references {}
  set means {}
  dict for {group entry} $groups {
    lassign $entry net_name arrivals
    if {![dict size $arrivals]} {
      continue
    }
    set reference [clock_input_arrival $net_name]
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set references $group $reference
    dict set means $group $mean
    record level $group $net_name [llength $values] [ns [expr {$mean - $reference}]]
  }

  # SRAMS
  set memories [srams]
  if {$memories eq ""} {
    fail "no SRAM in $level"
  }
  foreach memory $memories {
    set name [get_full_name $memory]
    set group [expr {$level eq "symbol_aligner" ? "top" : $level}]
    regexp {^(u_part\d)/} $name -> group
    if {![dict exists $references $group]} {
      fail "no flip-flop on clk_core in $group beside $name"
    }
    set clock_pin [get_pins -quiet -of_objects $memory -filter "lib_pin_name == A_CLK"]
    if {$clock_pin eq ""} {
      fail "$name has no A_CLK pin"
    }
    set arrival [clock_arrival $clock_pin rise]
    if {$arrival eq ""} {
      fail "no clk_core edge at $name/A_CLK"
    }
    set offset [expr {[dict get $means $group] - $arrival}]
    record sram $name $group $corner [ns [expr {$arrival - [dict get $references $group]}]] [ns $offset]
    record_paths $memory built

    # The pin is moved by this corner's own offset, to this corner's mean.
    shift_clock $clock_pin $offset
    set moved [clock_arrival $clock_pin rise]
    if {$moved eq ""} {
      fail "no clk_core edge at $name/A_CLK after the shift"
    }
    puts [format "%s/A_CLK at %s: arrival %.4f ns, shifted by %.4f ns to %.4f ns, register mean %.4f ns" \
      $name $corner [precise_ns $arrival] [precise_ns $offset] [precise_ns $moved] [precise_ns [dict get $means $group]]]
    record_paths $memory mean

    unshift_clocks
    set restored [clock_arrival $clock_pin rise]
    if {$restored eq ""} {
      fail "no clk_core edge at $name/A_CLK after the shift was removed"
    }
    puts [format "%s/A_CLK at %s: restored to %.4f ns" $name $corner [precise_ns $restored]]
    record whatif $name $corner [precise_ns $offset] [precise_ns [expr {$moved - $arrival}]] [precise_ns [expr {$restored - $arrival}]]
  }
}
