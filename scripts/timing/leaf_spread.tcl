source [file join [file dirname [info script]] load.tcl]

# A leaf with fewer loads than the clock tree's cluster size of 8 can take a
# spare flip-flop's clock without breaking the fanout limit.
set free_limit 8

proc spread {arrivals} {
  set times [lsort -real -stride 2 -index 1 $arrivals]
  return [list [expr {[lindex $times end] - [lindex $times 1]}] [lindex $times 0] [lindex $times end-1]]
}

# Largest spread inside one leaf, and the spread over the flip-flops of all
# the given leaves.
proc report_leaves {label names} {
  global level corner leaves flops
  set widest {-1 {} {} {}}
  set clocked {}
  foreach name $names {
    set sinks [dict get $leaves $name arrivals]
    lassign [spread $sinks] width earliest latest
    if {$width > [lindex $widest 0]} {
      set widest [list $width $name $earliest $latest]
    }
    foreach pin [dict keys $sinks] {
      if {[dict exists $flops $pin]} {
        dict set clocked $pin [dict get $flops $pin]
      }
    }
  }
  lassign $widest width name earliest latest
  puts [format "%s %s %s: %d leaves, widest leaf %s ns on %s (%d loads), %s to %s" $level $corner $label \
    [llength $names] [ns $width] $name [dict get $leaves $name loads] $earliest $latest]
  lassign [spread $clocked] width earliest latest
  puts [format "%s %s %s: %d flip-flops, spread %s ns, %s to %s" $level $corner $label \
    [dict size $clocked] [ns $width] $earliest $latest]
}

session {
  load_design
  set flops [register_arrivals flops]

  # Partition flip-flops left out at the top
  if {$level eq "symbol_aligner"} {
    set flops [dict filter $flops script {pin time} {expr {![regexp {^u_part\d/} $pin]}}]
  }

  # LEAF NETS
  # The spread counts register clock pins only, while the load count takes
  # every pin on the net (buffers and CTS dummy loads too), as the fanout
  # limit does.
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set leaves {}
  dict for {pin time} $flops {
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    if {[dict exists $leaves $name]} {
      continue
    }
    set loads 0
    set arrivals {}
    # Every load is timed on the rising edge, because a lockup latch on the
    # leaf opens on the falling one and would not compare with its flip-flops.
    foreach load [get_pins -quiet -of_objects $net] {
      if {![$load is_leaf] || ![$load is_load]} {
        continue
      }
      incr loads
      set load_name [get_full_name $load]
      if {![dict exists $registers $load_name]} {
        continue
      }
      set arrival [clock_arrival $load rise]
      if {$arrival ne ""} {
        dict set arrivals $load_name $arrival
      }
    }
    dict set leaves $name [dict create loads $loads arrivals $arrivals]
  }
  if {[dict size $leaves] == 0} {
    fail "no leaf net of clk_core at $level"
  }

  # SPREADS
  # A report without a limit, so nothing here passes or fails on the figures.
  report_leaves "all leaves" [dict keys $leaves]
  set free [dict keys [dict filter $leaves script {name leaf} {expr {[dict get $leaf loads] < $free_limit}}]]
  if {$free eq ""} {
    fail "no leaf of clk_core with fewer than $free_limit loads at $level"
  }
  report_leaves "free leaves" $free
}
