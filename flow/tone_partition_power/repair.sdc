source $::env(FLOW_DIR)/../constraints/tone_partition.func.sdc

# SYMBOL POSITION PORTS
# Repair after the tree works to a tighter output budget on pos_* than the
# partition's constraints give. The kept top's superframe counter spends
# more than its share of the cycle behind pos_sym, and with run r6's
# partition flat timing missed by 0.253 ns on that path. Sign-off keeps the
# partition's own budget.
set_output_delay {*}$core_edge -max [expr {0.75 * $core_period}] [get_ports pos_*]
