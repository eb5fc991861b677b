source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set source [open $results/spare_split.txt]
set split [string trim [read $source]]
close $source

# Only the listed tie nets lose their wires and are routed again.
global_route -start_incremental
foreach name $split {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "SPARE: no net $name"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_spare_drc.rpt -verbose 1
if {[check_antennas]} {
  error "SPARE: antenna violations after routing [join $split] again"
}
puts "SPARE: [join $split] routed again"
write_db $results/6_1_fill.odb
