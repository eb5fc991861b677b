# Deliberate test bug for the floorplan check: the tone input valid pin is
# moved from the west edge to the north edge. ODB is read and FAULT_ODB
# (default ODB) written.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/tone_partition/results/3_place.odb"}]
set fault_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : $odb_file}]
read_db $odb_file

set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm tin_valid]
if {$bterm eq "NULL"} {
  puts "no port tin_valid"
  exit 1
}

set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {([$die xMin] + [$die xMax]) / 2 / 480 * 480}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "Moved tin_valid to the north edge at x [expr {$x / double([$block getDbUnitsPerMicron])}] um"

file mkdir [file dirname $fault_file]
write_db $fault_file
