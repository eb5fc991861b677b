# SCAN FLOPS
# scan_replace fails once the power grid exists, so it runs at the floorplan.
# Chains never mix clocks, so that each of the top's three clocks has chains
# of its own when they are stitched.
set_dft_config -clock_mixing no_mix
scan_replace

# Until the chains are stitched, every scan enable follows the scan_en port
# and every scan data input takes its own flop's output, so that no input
# floats and shift holds the state.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
    puts "Plain flop left: [$inst getName] ($master)"
  }
}
puts "Scan flops: $scan_flops, plain flops: $plain_flops"

# scan_replace swaps each flop for a new instance, and an exception that
# named a flop is left with an empty list, which the flow would write out
# unreadable. The constraints are cleared and read again from the synthesis
# copy, which names every object.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
