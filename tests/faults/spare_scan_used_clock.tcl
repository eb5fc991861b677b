# Deliberate test bug for the scan check: one spare flip-flop takes its clock
# from the nearest functional clock leaf, as a used spare that was left off the
# chains would. ODB is read and FAULT_ODB written.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/spare/flow/tone_partition/results/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# SPARES AND CLOCKED FLOPS
set spares {}
set clocked {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[tie_driven $net]} {
    lappend spares [list [$inst getName] $inst]
  } else {
    lappend clocked $inst
  }
}
if {$spares eq "" || $clocked eq ""} {
  puts "[llength $spares] flops with a tied clock and [llength $clocked] clocked ones, one of each needed"
  exit 1
}
set spares [lsort -dictionary -index 0 $spares]
set spare [lindex $spares [expr {[llength $spares] / 2}] 1]

# NEAREST CLOCK LEAF
lassign [[$spare findITerm CLK] getAvgXY] found x y
set nearest ""
foreach inst $clocked {
  lassign [[$inst findITerm CLK] getAvgXY] found leaf_x leaf_y
  set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance [[$inst findITerm CLK] getNet]]
  }
}
lassign $nearest distance leaf

# FAULT
set clock_pin [$spare findITerm CLK]
set tie [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $leaf
puts [format "Fault in %s: CLK moved from %s to %s, %.1f um away" [$spare getName] [$tie getName] \
  [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
