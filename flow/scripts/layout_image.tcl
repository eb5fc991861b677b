source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb
set def_file $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE).def
write_def $def_file

# The picture is drawn by KLayout from the DEF and the views it uses.
set lefs [concat $::env(ADDITIONAL_LEFS)]
set block [ord::get_db_block]
set ratio [expr {double([[$block getDieArea] dy]) / [[$block getDieArea] dx]}]
set width 480
set height [expr {round($width * $ratio)}]

# MARKED CELLS
# Cells whose names match IMAGE_MARK are drawn as squares of 12 um, so that
# a few small cells still show at this scale.
set marks $::env(OBJECTS_DIR)/$::env(IMAGE_STAGE)_marks.txt
set target [open $marks w]
if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match $::env(IMAGE_MARK) [$inst getName]]} {
      set box [$inst getBBox]
      puts $target [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
  }
}
close $target
exec klayout -zz -r $::env(FLOW_DIR)/scripts/layout_image.py -rd def_file=$def_file \
  -rd image=$::env(IMAGE_FILE) -rd width=$width -rd height=$height -rd lefs=$lefs -rd marks=$marks
puts "Layout picture: $::env(IMAGE_FILE)"
