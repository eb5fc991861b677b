# Deliberate test bug for the offset table's delay_c0 leaves: one
# clkbuf_tone_capture buffer takes its clock through four delay cells, which
# puts its flip-flops about 2.2 ns later at the slow corner, past the 1.2 ns
# limit. ODB is read and FAULT_ODB (default ODB) written.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/power/flow/tone_partition/results/6_final.odb"}]
set fault_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : $odb_file}]
read_db $odb_file

set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_tone_capture_* [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort $buffers]
if {$buffers eq ""} {
  puts "no clkbuf_tone_capture buffer"
  exit 1
}
set buffer [$block findInst [lindex $buffers 0]]

set input [$buffer findITerm A]
set net [$input getNet]
if {$net eq "NULL"} {
  puts "[$buffer getName]/A is not connected"
  exit 1
}
$input disconnect
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$input getAvgXY] found x y
foreach index {0 1 2 3} {
  set inst [odb::dbInst_create $block $delay_cell late_capture_clock_$index]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block late_capture_clock_net_$index]
  [$inst findITerm X] connect $net
}
$input connect $net
puts "Delayed the clock of [$buffer getName] by four sg13g2_dlygate4sd3_1"

file mkdir [file dirname $fault_file]
write_db $fault_file
