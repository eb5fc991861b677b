source [file join [file dirname [info script]] common.tcl]

set mode [setting HANDOFF_MODE]
set helper /opt/signoff/sdc.tcl
set constraints [input [setting HANDOFF_CONSTRAINTS]/$level.$mode.sdc]
set target_sdc $views/$level.$mode.$corner.sdc
set arrivals {}

# DELAY CAPTURE
# Every port delay that a committed command sets is recorded, with its
# arguments as the timer got them, and then set as usual.
set captured {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [format {
    lappend ::captured [list %1$s $args]
    uplevel 1 [list ::handoff_real_%1$s {*}$args]
  } $command]
}

proc clock_name {clock} {
  if {[string match _*_p_Clock $clock]} {
    return [get_name $clock]
  }
  return $clock
}

# Early and late arrival of the clock's rising edge at a reference pin, in
# the way the helper measures it.
proc reference_arrival {clock pin side} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists ::clock_arrival::chosen($clock,$name)]} {
    error "a port delay refers to $name, which at_mean_arrival did not choose"
  }
  if {![dict exists $arrivals $clock $name $side]} {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        dict set arrivals $clock $name $side [sta::time_sta_ui $time]
      }
    }
  }
  if {![dict exists $arrivals $clock $name $side]} {
    error "no rising $clock arrival at $name"
  }
  return [dict get $arrivals $clock $name $side]
}

# The last word of a command, the objects of a port delay, as it was written.
proc last_word {text} {
  set text [string trimright $text]
  if {[string index $text end] ne "\]"} {
    regexp {(\S+)$} $text -> word
    return $word
  }
  set depth 0
  for {set at [expr {[string length $text] - 1}]} {$at >= 0} {incr at -1} {
    switch -- [string index $text $at] {
      "\]" { incr depth }
      "\[" {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
  }
  return [string range $text $at end]
}

proc object_text {objects written} {
  if {$written ne "" && [catch {uplevel #0 [list subst $written]} value] == 0
      && [lsort $value] eq [lsort $objects]} {
    return $written
  }
  set ports {}
  foreach object $objects {
    if {![string match _*_p_Port $object]} {
      error "port delay on $object, which is no port"
    }
    lappend ports [get_full_name $object]
  }
  return "\[get_ports [list $ports]\]"
}

# A delay against a reference pin becomes a plain number against the clock
# edge. The timer takes the late arrival at the pin for -max and the early one
# for -min, and adds it to an input delay and takes it off an output delay.
proc rewrite {command arguments written} {
  set flags {}
  set sides {}
  set clock ""
  set reference ""
  set positional {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    switch -- $word {
      -clock { set clock [clock_name [lindex $arguments [incr at]]] }
      -reference_pin { set reference [lindex $arguments [incr at]] }
      -max - -min { lappend sides $word }
      -rise - -fall - -clock_fall - -add_delay { lappend flags $word }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command with $word can't be written as a number"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    error "$command $arguments: expected a delay and objects"
  }
  lassign $positional budget objects
  set objects [object_text $objects $written]
  if {$reference eq ""} {
    set words [list $command]
    if {$clock ne ""} {
      lappend words -clock $clock
    }
    return [list "[join [concat $words $flags $sides]] [format %.4f $budget] $objects"]
  }
  if {[lsearch $flags -clock_fall] >= 0} {
    error "$command -clock_fall with a reference pin can't be written as a number"
  }
  if {$sides eq ""} {
    set sides {-max -min}
  }
  set sign [dict get {set_input_delay + set_output_delay -} $command]
  set lines {}
  foreach side $sides {
    set arrival [reference_arrival $clock $reference [string range $side 1 end]]
    set delay [expr "$budget $sign $arrival"]
    set kind [dict get {-max late -min early} $side]
    lappend lines [format "%s -clock %s %s %.4f %s ;# budget %.4f %s %s arrival %.4f" \
      [join [concat $command $flags]] $clock $side $delay $objects $budget $sign $kind $arrival]
  }
  return $lines
}

# COMMANDS
# Comments and commands are taken in order. The helper and the arrival
# queries turn into comments, port delays into numbers, and every other
# command is copied as written.
proc convert {text} {
  global helper corner level mode
  set ::captured {}
  if {[regexp {^source\s+(\S+)$} $text -> file]} {
    if {$file ne $helper} {
      error "the constraints source $file, which the hand-off can't carry"
    }
    uplevel #0 $text
    return [list \
      "# Port delays are numbers against their clocks. The committed constraints count" \
      "# them from the clock arrival at the register nearest the mean register arrival." \
      "# Each number below is the budget plus that arrival for an input, or less it for" \
      "# an output, late for -max and early for -min, measured on the routed $level" \
      "# in $mode mode at the $corner corner with the $corner extraction."]
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
    uplevel #0 $text
    set edge [set ::$variable]
    set at [lsearch $edge -reference_pin]
    if {$at < 0} {
      error "$clock has no built clock tree in the routed database"
    }
    set pin [lindex $edge $at+1]
    return [list [format "# %s: %.4f ns early, %.4f ns late at %s, mean register arrival %.4f ns" \
      $clock [reference_arrival $clock $pin min] [reference_arrival $clock $pin max] [get_full_name $pin] \
      [mean_clock_arrival $clock]]]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
    error "can't write as a number: $text"
  }
  uplevel #0 $text
  if {$::captured eq ""} {
    return [list $text]
  }
  set written [expr {[llength $::captured] == 1 ? [last_word $text] : ""}]
  set lines {}
  foreach call $::captured {
    lappend lines {*}[rewrite {*}$call $written]
  }
  return $lines
}

session {
  read_routed
  read_spef [input [spef_path $level $corner]]
  set ::clock_tree_built 1

  set channel [open $constraints]
  set text [read $channel]
  close $channel

  set lines [list \
    "# Hand-off constraints of $level, $mode mode, $corner corner, written from" \
    "# constraints/[file tail $constraints] at [setting HANDOFF_COMMIT unknown] on the routed database." \
    ""]
  set pending ""
  foreach line [split [string trimright $text] "\n"] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend lines $line
      continue
    }
    append pending $line "\n"
    if {[info complete $pending]} {
      lappend lines {*}[convert [string trim $pending]]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "$constraints ends inside a command"
  }

  # CLOCK TREE
  lappend lines "" \
    "# CLOCK TREE" \
    "# The delays above count from the routed clock tree, so the clocks are propagated." \
    "set_propagated_clock \[all_clocks\]"

  set output [join $lines "\n"]
  if {[regexp -line {^\s*source\s.*|^[^#]*(/opt/signoff|at_mean_arrival|mean_clock_arrival).*} $output match]} {
    error "hand-off constraints still depend on the sign-off helper: $match"
  }
  file mkdir $views
  set channel [open $target_sdc w]
  puts $channel $output
  close $channel
  dict for {clock pins} $arrivals {
    dict for {pin sides} $pins {
      record arrival $clock $pin [dict get $sides min] [dict get $sides max] [mean_clock_arrival $clock]
    }
  }
  record sdc $target_sdc
}
