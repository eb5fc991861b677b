# Deliberate test bug for the spare-field check: one island of the partition's
# north or south row, or with FAULT_LEVEL symbol_aligner one reduced island
# of the top's port-buffer and repeater groups, is taken out, cells and tie
# net, and the spare records beside FAULT_ODB are written without it. ODB is
# read.
set level [expr {[info exists ::env(FAULT_LEVEL)] ? $::env(FAULT_LEVEL) : "tone_partition"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/spare/flow/tone_partition/results/6_final.odb"}]
set fault_file [expr {[info exists ::env(FAULT_ODB)] ? $::env(FAULT_ODB) : "build/checks/faults_spare/flow/tone_partition/results/6_final.odb"}]
set source [file dirname $odb_file]
set target [file dirname $fault_file]
file mkdir $target

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  return $lines
}

# ISLAND
# At the top, the first reduced island of the port-buffer and repeater
# groups. Each group has as few islands as reach all its cells within 100 um,
# so some of its cells are left farther away.
if {$level eq "symbol_aligner"} {
  set reduced {}
  foreach line [lrange [read_lines $source/spare_islands.csv] 1 end] {
    lassign [split $line ,] island kind region x y
    if {$kind eq "reduced" && $region ne "band"} {
      lappend reduced $island
    }
  }
  if {$reduced eq ""} {
    puts "no reduced island outside the band in $source/spare_islands.csv"
    exit 1
  }
  set chosen [lindex [lsort $reduced] 0]
  puts "Removing island $chosen of the top's groups"
} else {
  # The outer thirds of the islands' span in y are the north and south rows.
  # Of those, the island farthest from the middle column leaves the largest
  # hole, because an inner island is covered by its neighbours.
  set islands {}
  foreach line [lrange [read_lines $source/spare_islands.csv] 1 end] {
    lassign [split $line ,] island kind region x y
    if {$kind eq "full"} {
      lappend islands [list $island $x $y]
    }
  }
  if {[llength $islands] < 3} {
    puts "no island rows in $source/spare_islands.csv"
    exit 1
  }
  set xs [lsort -real [lmap island $islands {lindex $island 1}]]
  set ys [lsort -real [lmap island $islands {lindex $island 2}]]
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set third [expr {([lindex $ys end] - [lindex $ys 0]) / 3.0}]
  set chosen ""
  set farthest -1.0
  foreach island $islands {
    lassign $island name x y
    set outer [expr {$y < [lindex $ys 0] + $third || $y > [lindex $ys end] - $third}]
    if {$outer && abs($x - $middle) > $farthest} {
      set farthest [expr {abs($x - $middle)}]
      set chosen $name
    }
  }
  puts [format "Removing island %s, %.1f um from the middle column at x %.1f um" $chosen $farthest $middle]
}

# DATABASE
read_db $odb_file
set block [ord::get_db_block]
set nets {}
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_${chosen}_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach net [lsort -unique $nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
if {$removed == 0} {
  puts "no cells of island $chosen in $odb_file"
  exit 1
}
puts "Removed $removed cells"
write_db $fault_file

# RECORDS
foreach file {spare_islands.csv spare_cells.csv spare_loads.csv} {
  set lines [read_lines $source/$file]
  set island_field [lsearch -exact [split [lindex $lines 0] ,] island]
  set channel [open $target/$file w]
  puts $channel [lindex $lines 0]
  foreach line [lrange $lines 1 end] {
    if {[lindex [split $line ,] $island_field] ne $chosen} {
      puts $channel $line
    }
  }
  close $channel
}
