# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most
# eight sinks and the root is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port delays count from the built tree's mean arrival, so the flow's own
# repair is skipped and the hook repairs after reading the constraints again.
# The flow clears SDC_FILE before the hook runs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export CONSTRAINTS_FILE = $(SDC_FILE)

# TIMING REPAIR
# The flow extracts at nominal RC, and sign-off at 12% more and less. These
# margins cover that, so that repair ends with slack at sign-off too. A setup
# margin is left out, because with 0.1 ns repair strung 21 buffers onto the
# tin_valid path and missed it by more.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING
# Decap cells are left out of the fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
