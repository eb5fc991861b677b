# ARRIVAL HELPERS
source /opt/signoff/sdc.tcl

# TREE
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend arrivals [dict get $corners $corner]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "Register clock arrival, %s: %d pins, %.3f to %.3f ns, spread %.3f ns" \
    $corner [llength $arrivals] [expr {[lindex $arrivals 0] * 1e9}] \
    [expr {[lindex $arrivals end] * 1e9}] \
    [expr {([lindex $arrivals end] - [lindex $arrivals 0]) * 1e9}]]
}

# SRAM CLOCKS
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} continue
  set pin [get_pins [$inst getName]/A_CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    puts [format "SRAM clock arrival %s: slow %.3f ns, fast %.3f ns" [$inst getName] \
      [expr {[dict get $corners slow] * 1e9}] [expr {[dict get $corners fast] * 1e9}]]
  }
}

# HOLD BUFFERS
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "Hold buffers: %d cells, %.0f um2 of %.0f um2 cell area (%.1f%%)" \
  $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
