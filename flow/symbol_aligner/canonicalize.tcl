# The partitions are hardened macros whose views carry no parameters, and the
# netlist reader of OpenROAD rejects an override on a library cell.
set names {}
foreach line [split [tee -q -s result.string dump t:tone_partition] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    lappend names $name
  }
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:tone_partition
}
