# Deliberate test bug for the floorplan check: one bank 0 SRAM is mirrored into
# the south row orientation. ODB is read and FAULT_ODB (default ODB) written.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/tone_partition/results/3_place.odb"}]
set fault_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : $odb_file}]
read_db $odb_file

set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {bank[^0-9]*0} [$inst getName]]} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  puts "no bank 0 SRAM to flip"
  exit 1
}

set status [$flipped getPlacementStatus]
$flipped setPlacementStatus PLACED
set box [$flipped getBBox]
set x [$box xMin]
set y [$box yMin]
$flipped setOrient MX
$flipped setLocation $x $y
$flipped setPlacementStatus $status
puts "Flipped [$flipped getName] to MX"

file mkdir [file dirname $fault_file]
write_db $fault_file
