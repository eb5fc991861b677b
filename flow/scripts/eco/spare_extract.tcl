# The extractor rewrites the wires that it reads and drops the router's
# patches, so this session saves no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set results $::env(RESULTS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_spare_check.spef
if {[info exists ::env(SPARE_SPLIT_NETS)]} {
  set split [exec python3 $::env(SPARE_SPLIT_SCRIPT) $results/6_spare_check.spef --nets $::env(SPARE_SPLIT_NETS)]
} else {
  set split [exec python3 $::env(SPARE_SPLIT_SCRIPT) $results/6_spare_check.spef --prefix spare_]
}
set target [open $results/spare_split.txt w]
puts -nonewline $target $split
close $target
if {$split eq ""} {
  puts "SPARE: extraction joins every pin of the checked nets"
} else {
  puts "SPARE: extraction leaves [join $split] in pieces"
}
