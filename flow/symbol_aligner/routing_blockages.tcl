# TOPMETAL1 OVER CHANNELS ONLY
# Signals may use TopMetal1 over the channels between partitions. The band
# and the strips keep it for their own straps, and the partitions block it in
# their views. The blockages are made after the grid, which would otherwise
# leave TopMetal1 out of them.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]

set partition_boxes {}
foreach index {0 1 2 3} {
  lappend partition_boxes [[$block findInst u_part$index] getBBox]
}
set lowest [lindex $partition_boxes end]
set highest [lindex $partition_boxes 0]
set channel [expr {[$highest yMin] - [[lindex $partition_boxes 1] yMax]}]
set band_bottom [expr {[$highest yMax] + $channel}]

# band and south strip
odb::dbObstruction_create $block $layer [$die xMin] $band_bottom [$die xMax] [$die yMax]
odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$lowest yMin]

# west and east strips beside the partitions
foreach box $partition_boxes {
  odb::dbObstruction_create $block $layer [$die xMin] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [$die xMax] [$box yMax]
}
