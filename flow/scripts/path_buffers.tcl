# BUFFERS ALONG A PATH
# Buffers a long net along a path of corner points (database units), one
# buffer every spacing at most, from net on. Each buffer sits at the end of
# its share of the path (offset 0) or in its middle (offset 0.5). Returns the
# last net and the number of buffers.
proc path_buffers {name net points master spacing offset} {
  set block [ord::get_db_block]
  set length 0.0
  set segments {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set part [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend segments [list $from $to $part]
    set length [expr {$length + $part}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * ($index - $offset) / $count}]
    foreach segment $segments {
      lassign $segment from to part
      if {$distance <= $part || $segment eq [lindex $segments end]} {
        set fraction [expr {$part > 0 ? min(1.0, $distance / $part) : 0.0}]
        set x [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
        break
      }
      set distance [expr {$distance - $part}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    if {$net eq "NULL"} {
      error "path buffers: net ${name}_net_$index exists"
    }
    [$buffer findITerm X] connect $net
  }
  return [list $net $count]
}
