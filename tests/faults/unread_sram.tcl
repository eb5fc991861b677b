# Deliberate test bug for the SRAM offset table: the data outputs of a bank 1
# error SRAM are cut from their nets, as if its read registers had been
# swept away, so its clock pin has no read path left to judge an offset by.
# ODB is read and FAULT_ODB (default ODB) written.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/tone_partition/results/6_final.odb"}]
set fault_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : $odb_file}]
read_db $odb_file

set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {error.*bank[^0-9]*1} [$inst getName]]} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  puts "no bank 1 error SRAM"
  exit 1
}

set cut 0
foreach pin [$sram getITerms] {
  if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
    $pin disconnect
    incr cut
  }
}
if {$cut == 0} {
  puts "[$sram getName] has no connected data output"
  exit 1
}
puts "Cut $cut data outputs of [$sram getName] from their nets"

file mkdir [file dirname $fault_file]
write_db $fault_file
