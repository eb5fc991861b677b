source [file join [file dirname [info script]] load.tcl]

# Worst slack of the paths through the fix's pins and through the drivers of
# the nets that it taps, and the clock arrivals on the leaf that the used
# flip-flop joins. The same pins are read on release 1.2 and release 1.3.
set records [setting METAL_RECORDS build/metal/flow/tone_partition/results]

proc read_csv {path} {
  set source [open [input $path]]
  set header [split [gets $source] ,]
  set rows {}
  while {[gets $source line] >= 0} {
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $source
  return $rows
}

# STA names keep the bus brackets escaped as the database writes them.
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

# A pin that no path crosses reads none, as a tied spare input does.
proc slack_through {pin kind} {
  set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  set path [lindex $paths 0]
  if {$path eq "" || [catch {get_property $path slack} slack] || $slack eq "" || $slack eq "NULL"} {
    return "none"
  }
  return [format %.3f $slack]
}

session {
  load_design

  # TAPPED NETS
  set leaf ""
  foreach row [read_csv $records/metal_taps.csv] {
    if {[dict get $row role] eq "clock_leaf"} {
      set leaf [dict get $row net]
    }
    set net [get_nets -quiet [sta_name [dict get $row net]]]
    if {$net eq ""} {
      fail "no net [dict get $row net]"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "net [dict get $row net] has [llength $drivers] drivers"
    }
    record tap [dict get $row role] [get_full_name $net] [slack_through $drivers max] [slack_through $drivers min]
  }

  # FIX PINS
  # Inputs of the used spares, and every load of the fix's new nets, which
  # takes in the release pins that it rewired.
  set pins {}
  foreach row [read_csv $records/metal_cells.csv] {
    set pin [get_pins -quiet [sta_name [dict get $row instance]]/[dict get $row pin]]
    if {$pin eq ""} {
      fail "no pin [dict get $row instance]/[dict get $row pin]"
    }
    if {[get_property $pin direction] eq "input"} {
      dict set pins [get_full_name $pin] $pin
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [string match metal_* [get_full_name $net]]} {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set pins [get_full_name $load] $load
      }
    }
  }
  # Release 1.2 is read at the pins that release 1.3 found.
  set listed [setting METAL_PINS ""]
  if {$listed ne ""} {
    set pins {}
    set source [open [input $listed]]
    foreach name [split [string trim [read $source]] "\n"] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        fail "no pin $name"
      }
      dict set pins $name $pin
    }
    close $source
  }
  dict for {name pin} $pins {
    record fix $name [slack_through $pin max] [slack_through $pin min]
  }

  # LEAF
  if {$leaf eq ""} {
    fail "metal_taps.csv names no clock leaf"
  }
  set net [get_nets -quiet [sta_name $leaf]]
  if {$net eq ""} {
    fail "no clock leaf $leaf"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_load]} {
      set time [clock_arrival $pin rise]
      if {$time ne ""} {
        record arrival [get_full_name $pin] [ns $time]
      }
    }
  }

  # LEVEL
  record worst [ns [sta::worst_slack_cmd max]] [ns [sta::worst_slack_cmd min]]
}
