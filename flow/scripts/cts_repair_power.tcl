# GATED GROUPS
# The constraints are read as in cts_repair.tcl, so that arrivals refer to
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
build_gate_trees
estimate_parasitics -placement
attach_gate_clocks
detailed_placement

# TONE INPUT CAPTURE
# The delay of the incoming tone is selected from the tone ports at the end
# of their input budget, and in run r6 that path missed setup by 0.065 ns
# at sign-off with its flip-flops 0.14 ns ahead of the mean register
# arrival. Their outputs have over a nanosecond to spare, so their clock
# comes one buffer later, one leaf net at a time.
set capture_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first u_delay_regs.delay_c0 [$inst getName]] != 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  dict lappend capture_pins [[$clock_pin getNet] getName] [$inst getName]
}
set capture_leaf 0
dict for {net_name names} $capture_pins {
  incr capture_leaf
  set pins [lmap name $names {get_pins $name/CLK}]
  lassign [[[[ord::get_db_block] findInst [lindex $names 0]] findITerm CLK] getAvgXY] found x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -buffer_name clkbuf_tone_capture_$capture_leaf -net_name clknet_tone_capture_$capture_leaf \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
if {$capture_leaf == 0} {
  error "Tone input capture: no delay_c0 flip-flop found"
}
puts "Tone input capture: $capture_leaf leaf nets delayed"
detailed_placement

# SPARE LOADS AND REPAIR
# The spare field's free loads are made before repair, so that repair and
# legalization take in the new buffers, and recorded again after it.
source $::env(FLOW_DIR)/scripts/spare_loads.tcl
source $::env(FLOW_DIR)/scripts/cts_repair.tcl
source $::env(FLOW_DIR)/scripts/spare_loads.tcl
