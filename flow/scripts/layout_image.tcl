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
exec klayout -zz -r $::env(FLOW_DIR)/scripts/layout_image.py -rd def_file=$def_file \
  -rd image=$::env(IMAGE_FILE) -rd width=$width -rd height=$height -rd lefs=$lefs
puts "Layout picture: $::env(IMAGE_FILE)"
