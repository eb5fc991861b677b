# SETTINGS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set level [setting HANDOFF_LEVEL]
set corner [setting HANDOFF_CORNER typ]
set flow_dir [setting HANDOFF_FLOW]
set out_dir [setting HANDOFF_OUT]
set work_dir [setting HANDOFF_WORK]
set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram
set results $flow_dir/$level/results
set views $out_dir/$level

# CORNERS
# The libraries are those of the flow. The kit's SRAMs have their fast corner
# at -55 C, the standard cells at -40 C. Capacitance is scaled by 1.12 and 0.88
# around the nominal extraction, as sign-off does.
set corners {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  typ {stdcell sg13g2_stdcell_typ_1p20V_25C sram typ_1p20V_25C capacitance 1.0}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}

# REPORTING
# Lines starting with "@" and a tab carry the figures for the driver, one
# record a line with tab-separated fields.
proc record {args} {
  puts "@\t[join $args \t]"
  flush stdout
}

proc session {body} {
  if {[catch {uplevel #0 $body} message]} {
    set message [regsub {^Error: } $message {}]
    record error $message
    puts "Error: $message"
    exit 1
  }
  record end
}

proc input {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# LIBRARIES
proc sram_masters {netlist} {
  set channel [open [input $netlist]]
  set text [read $channel]
  close $channel
  return [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
}

proc corner_view {key} {
  return [dict get $::corners $::corner $key]
}

# One corner a session, named like the flow's, so that a model written here
# cannot mix the clock latencies of two corners.
proc read_libraries {macros} {
  global corner platform_dir sram_dir
  define_corners $corner
  read_liberty -corner $corner [input $platform_dir/lib/[corner_view stdcell].lib]
  foreach macro $macros {
    read_liberty -corner $corner [input $sram_dir/lib/${macro}_[corner_view sram].lib]
  }
}

proc read_partition_liberty {} {
  global corner out_dir
  read_liberty -corner $corner [input $out_dir/tone_partition/tone_partition_$corner.lib]
}

proc read_routed {} {
  global level results
  read_libraries [sram_masters $results/6_final.v]
  if {$level eq "symbol_aligner"} {
    read_partition_liberty
  }
  read_db [input $results/6_final.odb]
}

proc spef_path {level corner} {
  return $::out_dir/$level/${level}_$corner.spef
}
