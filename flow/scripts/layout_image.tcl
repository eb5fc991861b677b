source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
set def_file $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE).def
write_def $def_file

# The picture is drawn by KLayout from the DEF and the views it uses.
set lefs [concat $::env(ADDITIONAL_LEFS)]
set block [ord::get_db_block]
set ratio [expr {double([[$block getDieArea] dy]) / [[$block getDieArea] dx]}]
set width 480
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
set height [expr {round($width * $ratio)}]

# MARKED CELLS
# Cells whose names match IMAGE_MARK are drawn as squares of 12 um, so that
# a few small cells still show at this scale.
set marks $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE)_marks.txt
set target [open $marks w]
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set marked 0
    foreach pattern $::env(IMAGE_MARK) {
      if {[string match $pattern [$inst getName]]} {
        set marked 1
      }
    }
    if {$marked} {
      set box [$inst getBBox]
      puts $target [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
  }
}
close $target
# Wires of the nets that IMAGE_NETS lists are drawn in yellow, widened so that
# they show at this scale.
set nets ""
if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
  set nets $::env(IMAGE_NETS)
}
exec klayout -zz -r $::env(FLOW_DIR)/scripts/layout_image.py -rd def_file=$def_file \
  -rd image=$::env(IMAGE_FILE) -rd width=$width -rd height=$height -rd lefs=$lefs -rd marks=$marks \
  -rd nets=$nets
puts "Layout picture: $::env(IMAGE_FILE)"
