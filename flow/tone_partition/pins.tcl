set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq ""} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# NORTH AND SOUTH EDGES
# Chain, scan and control pins sit in the gap between the west and east SRAMs.
# A south pin takes the x of its north partner, so that the hops between
# stacked partitions cross the channel straight. Neighbouring pins alternate
# between Metal2 and Metal4, one 0.48 um track apart.
set chain_fields {valid write bcast hops* sync* addr* wdata*}
set groups {}

set pairs {}
foreach north [ports scan_in*] south [ports scan_out*] {
  lappend pairs $north $south
}
lappend groups $pairs

set pairs {}
foreach field $chain_fields {
  foreach north [ports dn_${field}_in*] south [ports dn_${field}_out*] {
    lappend pairs $north $south
  }
}
lappend groups $pairs

set pairs {}
foreach field {valid rdata*} {
  foreach north [ports up_${field}_out*] south [ports up_${field}_in*] {
    lappend pairs $north $south
  }
}
lappend groups $pairs

set pairs {}
foreach north {clk_core rst_core_n test_mode scan_en} {
  lappend pairs $north {}
}
lappend groups $pairs

set pairs {}
foreach north [concat [ports pos_valid] [ports pos_sym] [ports pos_tone*]] {
  lappend pairs $north {}
}
lappend groups $pairs

set track 0.48
set group_space 2.88
set slots 0
foreach pairs $groups {
  incr slots [expr {[llength $pairs] / 2}]
}
set span [expr {$slots * $track + ([llength $groups] - 1) * $group_space}]
set x [expr {round(($die_width - $span) / 2 / $track) * $track}]

set index 0
foreach pairs $groups {
  foreach {north south} $pairs {
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $north -layer $layer -location [list $x [expr {$die_height - 0.4}]] \
      -pin_size {0.2 0.8} -force_to_die_boundary
    if {$south ne ""} {
      place_pin -pin_name $south -layer $layer -location [list $x 0.4] \
        -pin_size {0.2 0.8} -force_to_die_boundary
    }
    set x [expr {$x + $track}]
    incr index
  }
  set x [expr {$x + $group_space}]
}

# WEST AND EAST EDGES
# Tone pins face the logic band between the SRAM rows, three Metal3 tracks
# apart, inputs on the west edge and outputs on the east edge at the same
# heights.
set west [concat [ports tin_valid] [ports tin_sym] [ports tin_line*] [ports tin_tone*] \
  [ports tin_re*] [ports tin_im*]]
set east [concat [ports tout_valid] [ports tout_line*] [ports tout_tone*] \
  [ports tout_re*] [ports tout_im*]]

set step 1.26
set y [expr {round(($die_height + [llength $west] * $step) / 2 / 0.42) * 0.42}]
foreach west_pin $west east_pin $east {
  place_pin -pin_name $west_pin -layer Metal3 -location [list 0.4 $y] \
    -pin_size {0.8 0.2} -force_to_die_boundary
  if {$east_pin ne ""} {
    place_pin -pin_name $east_pin -layer Metal3 -location [list [expr {$die_width - 0.4}] $y] \
      -pin_size {0.8 0.2} -force_to_die_boundary
  }
  set y [expr {$y - $step}]
}
