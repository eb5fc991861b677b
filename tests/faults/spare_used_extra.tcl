# Deliberate test bug for the spare-field check: one more spare input is cut
# from its tie net, in the island of the fix's first used spare, and left
# open. The spare records and the fix's record beside ODB are copied beside
# FAULT_ODB unchanged.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/metal/flow/tone_partition/results/6_final.odb"}]
set fault_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/metal/checks/faults_spare_used/flow/tone_partition/results/6_final.odb"}]
set source [file dirname $odb_file]
set target [file dirname $fault_file]
file mkdir $target

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# SPARE
# Without a fix record the first island of the spare list is taken.
set listed {}
if {[file exists $source/metal_cells.csv]} {
  foreach line [lrange [read_lines $source/metal_cells.csv] 1 end] {
    lappend listed [lindex [split $line ,] 0]
  }
}
if {$listed ne ""} {
  regexp {^spare_([A-Za-z0-9]+)_} [lindex $listed 0] -> island
} else {
  set island [lindex [split [lindex [read_lines $source/spare_islands.csv] 1] ,] 0]
}

read_db $odb_file
set block [ord::get_db_block]
set chosen ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {[string match spare_${island}_* $name] && $name ni $listed && ![string match *_tielo $name]} {
    set chosen [$block findInst $name]
    break
  }
}
if {$chosen eq ""} {
  puts "no free spare in island $island of $odb_file"
  exit 1
}
set cut ""
foreach iterm [$chosen getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
    set cut $iterm
    break
  }
}
if {$cut eq ""} {
  puts "[$chosen getName] has no connected input"
  exit 1
}
puts "Cutting [$chosen getName]/[[$cut getMTerm] getName] from [[$cut getNet] getName]"
$cut disconnect
write_db $fault_file

# RECORDS
foreach file {spare_islands.csv spare_cells.csv spare_loads.csv metal_cells.csv} {
  if {[file exists $source/$file]} {
    file copy -force $source/$file $target/$file
  }
}
