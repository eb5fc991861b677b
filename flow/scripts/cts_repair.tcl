source $::env(FLOW_DIR)/scripts/lockup_clocks.tcl
detailed_placement
estimate_parasitics -placement

# DESIGN RULES
# scan_en and test_mode keep the trees built before the tree (PRE_CTS), since
# case analysis hides them from repair.
repair_design

# CONSTRAINTS ON THE TREE
# Port delays refer to a register near the tree's mean arrival, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEVEL'S OWN BALANCING
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# SRAM CLOCKS
if {[info exists ::sram_clock_nets]} {
  attach_sram_clocks clk_core $::env(SRAM_CLOCK_OFFSET)
  detailed_placement
  estimate_parasitics -placement
}

# SHIFT PATHS
# Scan enable is left free from here on, so that hold repair also covers the
# shift paths, which sign-off times in the shift mode.
unset_case_analysis [get_ports scan_en]

puts "Before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

source $::env(FLOW_DIR)/scripts/clock_tree_report.tcl
