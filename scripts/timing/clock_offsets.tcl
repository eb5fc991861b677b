source [file join [file dirname [info script]] load.tcl]

proc worst_path {args} {
  return [lindex [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args] 0]
}

proc precise_ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Records the worst path of each check as "path NAME CORNER CHECK STATE
# slack start end", or none, which fails the check. Each check is a name
# followed by min or max and the path options.
proc record_checks {name state checks} {
  global corner
  foreach {check side options} $checks {
    set path_end ""
    if {[lsearch -exact $options {}] < 0} {
      set path_end [worst_path -path_delay $side {*}$options]
    }
    if {$path_end eq ""} {
      record path $name $corner $check $state none
      continue
    }
    record path $name $corner $check $state [ns [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]
  }
}

proc input_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![string match *CLK [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# SRAM CHECKS
# Read setup through the SRAM's outputs at the slow corner, setup at its
# inputs at the slow corner and hold there at both.
proc record_paths {memory state} {
  global corner
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set inputs [input_pins $memory]
  set checks [list input_hold min [list -to $inputs]]
  if {$corner eq "slow"} {
    set checks [list read_setup max [list -through $outputs] input_setup max [list -to $inputs] {*}$checks]
  }
  record_checks [get_full_name $memory] $state $checks
}

# LEAF CHECKS
# Setup into the group's flip-flops and out of them at the slow corner, and
# hold into them at both. The delay_c0 leaves are timed from the tone ports
# alone, the path that their offset serves.
proc record_leaf_paths {kind name flops state} {
  global corner
  set inputs [input_pins $flops]
  set clocks [get_pins -of_objects $flops -filter "lib_pin_name == CLK"]
  set sources {}
  if {$kind eq "capture"} {
    set sources [list -from [get_ports tin_*]]
  }
  set checks [list input_hold min [list {*}$sources -to $inputs]]
  if {$corner eq "slow"} {
    set checks [list input_setup max [list {*}$sources -to $inputs] output_setup max [list -from $clocks] \
      {*}$checks]
  }
  record_checks $name $state $checks
}

# WHAT-IF AT THE REGISTER MEAN
# The wire arc into each clock pin gets its own delay plus the shift, early
# and late, at both edges. This moves only those pins' clock, with the
# routed parasitics left as they are everywhere else. The early and late
# derates (0.95 and 1.05) scale the shift, so the midpoint arrival moves by
# the shift.
proc shift_clock {clock_pins shift} {
  foreach clock_pin $clock_pins {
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
  }
  sta::worst_slack_cmd max
}

# Removes every assigned delay, which is safe because the session assigns
# none but the shift.
proc unshift_clocks {} {
  sta::remove_delay_slew_annotations
  sta::worst_slack_cmd max
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set time [clock_arrival $pin rise]
    if {$time eq ""} {
      fail "no clk_core edge at [get_full_name $pin]"
    }
    set sum [expr {$sum + $time}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Flip-flop clock pins below a clock pin's driver, through buffers and
# clock gates.
proc leaf_flops {driver_pin} {
  set found {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_s?df} $master]} {
      lappend found $load
    } elseif {[regexp {^sg13g2_(buf_|slgcp)} $master]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[leaf_flops $output]
      }
    }
  }
  return $found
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

  # SCHEDULED LEAVES
  # Release 2.0's partition flow clocks two kinds of flip-flop group apart
  # from the tree: each leaf of u_delay_regs.delay_c0 one buffer later
  # (clkbuf_tone_capture_*), and each small gated group from a tap buffer of
  # its own (clkbuf_gate_tap_*) aimed ahead of the register mean. A group is
  # timed as built and with its flip-flops moved together to the mean. Only
  # the level's own cells are searched, so the top finds none of the
  # partitions' leaves.
  set group [expr {$level eq "symbol_aligner" ? "top" : $level}]
  set leaves {}
  foreach buffer [get_cells -quiet clkbuf_tone_capture_*] {
    lappend leaves [list capture [get_full_name $buffer] [get_pins -of_objects $buffer -filter "lib_pin_name == A"] \
      [leaf_flops [get_pins -of_objects $buffer -filter "direction == output"]]]
  }
  foreach tap [get_cells -quiet clkbuf_gate_tap_*] {
    set output [get_pins -of_objects $tap -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1 || [get_property [get_cells -of_objects $loads] ref_name] ne "sg13g2_slgcp_1"} {
      fail "[get_full_name $tap] drives [llength $loads] pins, one clock gate expected"
    }
    set gate [get_cells -of_objects $loads]
    lappend leaves [list gate [get_full_name $gate] [get_pins -of_objects $tap -filter "lib_pin_name == A"] \
      [leaf_flops [get_pins -of_objects $gate -filter "direction == output"]]]
  }

  # Every delay_c0 flip-flop is counted, behind a capture buffer or not.
  set capture_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" u_delay_regs.delay_c0*]
  set captured 0
  foreach leaf $leaves {
    if {[lindex $leaf 0] eq "capture"} {
      incr captured [llength [lindex $leaf 3]]
    }
  }
  record capture_count [llength $capture_flops] $captured

  foreach leaf $leaves {
    lassign $leaf kind name source clock_pins
    if {$clock_pins eq ""} {
      fail "no flip-flop below $name"
    }
    set cells [get_cells -of_objects $clock_pins]
    if {$kind eq "capture"} {
      foreach cell $cells {
        if {![string match u_delay_regs.delay_c0* [get_full_name $cell]]} {
          fail "$name clocks [get_full_name $cell], no delay_c0 flip-flop"
        }
      }
    }
    set arrival [mean_arrival $clock_pins]
    set offset [expr {[dict get $means $group] - $arrival}]
    set feed [clock_arrival $source rise]
    if {$feed eq ""} {
      fail "no clk_core edge at [get_full_name $source]"
    }
    record leaf $kind $name $group $corner [llength $clock_pins] [ns [expr {$arrival - [dict get $references $group]}]] \
      [ns $offset] [ns [expr {$arrival - $feed}]]
    record_leaf_paths $kind $name $cells built

    shift_clock $clock_pins $offset
    set moved [mean_arrival $clock_pins]
    puts [format "%s at %s: %d flip-flops, mean arrival %.4f ns, shifted by %.4f ns to %.4f ns, register mean %.4f ns" \
      $name $corner [llength $clock_pins] [precise_ns $arrival] [precise_ns $offset] [precise_ns $moved] \
      [precise_ns [dict get $means $group]]]
    record_leaf_paths $kind $name $cells mean

    unshift_clocks
    set restored [mean_arrival $clock_pins]
    record whatif $name $corner [precise_ns $offset] [precise_ns [expr {$moved - $arrival}]] [precise_ns [expr {$restored - $arrival}]]
  }
}
