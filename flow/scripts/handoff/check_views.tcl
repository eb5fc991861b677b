source [file join [file dirname [info script]] common.tcl]

# NETLIST PORTS
# {bit direction} of the level's module, from its declarations.
proc netlist_ports {netlist} {
  set channel [open [input $netlist]]
  set text [read $channel]
  close $channel
  set ports {}
  foreach {- direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      dict set ports $name\[$bit\] $direction
    }
  }
  if {![dict size $ports]} {
    error "no ports in $netlist"
  }
  return $ports
}

proc compare {view found expected} {
  set missing [lsort [lmap name [dict keys $expected] { expr {[dict exists $found $name] ? [continue] : $name} }]]
  set extra [lsort [lmap name [dict keys $found] { expr {[dict exists $expected $name] ? [continue] : $name} }]]
  if {$missing ne "" || $extra ne ""} {
    error "$view: pins differ from the netlist, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  }
  dict for {name direction} $expected {
    if {[dict get $found $name] ne $direction} {
      error "$view: $name is [dict get $found $name], the netlist's is $direction"
    }
  }
}

proc counts {words} {
  set found {}
  foreach word $words {
    dict incr found $word
  }
  return [join [lmap {word count} [lsort -stride 2 -index 0 $found] { list $word $count }] ", "]
}

session {
  set ports [netlist_ports $views/$level.v]

  # ABSTRACT
  # Pins with their layers and sides, supplies and obstructions, once.
  if {$corner eq "slow"} {
    set lef [input $views/$level.lef]
    read_lef [input $platform_dir/lef/sg13g2_tech.lef]
    read_lef $lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
      error "$lef has no block $level"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    set sides {}
    set layers {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      set pin_layers {}
      set pin_sides {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend pin_layers [[$box getTechLayer] getName]
          if {[$box xMin] <= 0} { lappend pin_sides west }
          if {[$box xMax] >= $width} { lappend pin_sides east }
          if {[$box yMin] <= 0} { lappend pin_sides south }
          if {[$box yMax] >= $height} { lappend pin_sides north }
        }
      }
      if {$type in {POWER GROUND}} {
        lappend supplies "[$mterm getName] [lsort -unique $pin_layers]"
        continue
      }
      if {[llength [lsort -unique $pin_sides]] != 1} {
        error "$lef: pin [$mterm getName] is on the sides {[lsort -unique $pin_sides]}"
      }
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      lappend sides [lindex $pin_sides 0]
      lappend layers {*}[lsort -unique $pin_layers]
    }
    compare $lef $pins $ports
    if {[llength $supplies] < 2} {
      error "$lef: supply pins {$supplies}"
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    if {$obstructions eq ""} {
      error "$lef has no obstructions"
    }
    record lef [format "lef: %.2f x %.2f um, %d pins as in the netlist (%s; %s), supplies %s, obstructions %s" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [dict size $pins] [counts $sides] \
      [counts $layers] [join $supplies ", "] [join $obstructions " "]]
  }

  # TIMING MODEL
  set lib [input $views/${level}_$corner.lib]
  read_liberty $lib
  set cell [get_lib_cells -quiet */$level]
  if {[llength $cell] != 1} {
    error "$lib has no cell $level"
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![$pin is_pwr_gnd]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  # write_timing_model lists the supplies as plain inputs
  foreach supply {VDD VSS} {
    if {![dict exists $pins $supply]} {
      error "$lib has no pin $supply"
    }
    dict unset pins $supply
  }
  compare $lib $pins $ports
  set channel [open $lib]
  set text [read $channel 20000]
  close $channel
  if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[\d.]+)} $text -> temperature]} {
    error "$lib names no nominal voltage and temperature"
  }
  set roles {}
  foreach arcs [join [get_timing_edges -of_objects $cell]] {
    dict incr roles [$arcs role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      error "$lib has no $role arcs"
    }
  }
  # MEAN REGISTER LATENCY
  set latency $views/${level}_${corner}_latency.txt
  if {$level eq "tone_partition"} {
    set latency [expr {$corner eq "slow" ? "$views/${level}_latency.txt" : ""}]
  }
  if {$latency ne ""} {
    set channel [open [input $latency]]
    set text [string trim [read $channel]]
    close $channel
    if {$level eq "tone_partition"} {
      set text "clk_core $text"
    }
    set clocks {}
    foreach {clock value} $text {
      if {![string is double -strict $value]} {
        error "$latency: $clock $value is no latency"
      }
      lappend clocks $clock
    }
    if {[lsort $clocks] ne [lsort [dict get {tone_partition clk_core symbol_aligner {clk_core clk_ring clk_afe}} $level]]} {
      error "$latency lists the clocks {$clocks}"
    }
    record latency "latency $corner: [join [lmap {clock value} $text { format "%s %.4f ns" $clock $value }] {, }]"
  }

  record lib [format "lib %s: %d pins as in the netlist and VDD VSS, %g V %g C, arcs: setup %d, hold %d, clock to output %d" \
    $corner [dict size $pins] $voltage $temperature [dict get $roles setup] [dict get $roles hold] \
    [dict get $roles {Reg Clk to Q}]]
}
