# Deliberate test bug for the scan check: the middle flip-flop of chain 3 is
# cut out of the chain. The next flop takes its scan data from the cut flop's
# scan source, and the cut flop from its own output, as before stitching.
# ODB is read and FAULT_ODB written.
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/spare/flow/tone_partition/results/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]

# Scan data pin of the next flop, past any buffers, inverters and delay cells.
proc next_scan_pin {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# CHAIN 3
set bterm [$block findBTerm {scan_in[3]}]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  puts "no scan_in\[3\] net"
  exit 1
}
set pins {}
set pin [next_scan_pin [$bterm getNet]]
while {$pin ne "" && [lsearch -exact $pins $pin] < 0} {
  lappend pins $pin
  set pin [next_scan_pin [[[$pin getInst] findITerm Q] getNet]]
}
if {[llength $pins] < 3} {
  puts "chain 3 has [llength $pins] flops, it is not stitched"
  exit 1
}

# FAULT
set middle [expr {[llength $pins] / 2}]
set cut_pin [lindex $pins $middle]
set next_pin [lindex $pins [expr {$middle + 1}]]
set cut [$cut_pin getInst]
set source [$cut_pin getNet]
$next_pin disconnect
$next_pin connect $source
$cut_pin disconnect
$cut_pin connect [[$cut findITerm Q] getNet]
puts "Fault in [$cut getName]: flop [expr {$middle + 1}] of [llength $pins] on chain 3,\
  [[$next_pin getInst] getName] takes its scan data from [$source getName]"

file mkdir [file dirname $::env(FAULT_ODB)]
write_db $::env(FAULT_ODB)
