source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# PARASITICS
# A routed stage reads the flow's extraction at both corners. Earlier stages
# are estimated from placement, and their clocks are propagated once the
# tree is built.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  if {$stage ne "3_place"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${stage}_summary.rpt

# TIMING
# Worst slack and total negative slack over both corners. Setup binds at the
# slow corner and hold at the fast one.
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_hold.rpt

if {$stage ne "3_place"} {
  source $::env(FLOW_DIR)/scripts/clock_tree_report.tcl
}

# CELLS AND AREA
# Utilization is the standard-cell area over the core less the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set logic_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^sg13g2_(buf|tie)} [$master getName]]} {
    incr logic_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set channel [open $report a]
puts $channel [format "cells %d, without buffers and ties %d" $cells $logic_cells]
puts $channel [format "cell area %.0f um2, macro area %.0f um2, core area %.0f um2" \
  $cell_area $macro_area $core_area]
puts $channel [format "utilization %.1f%%" $utilization]
close $channel
