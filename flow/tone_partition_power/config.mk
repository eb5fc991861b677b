include $(dir $(lastword $(MAKEFILE_LIST)))../tone_partition/config.mk

# RELEASE 2.0
# The release flow on the patched copy, with the spare field placed before
# the logic and a clock tree built for power.
POWER_SRC_DIR ?= $(PROJECT_ROOT)/build/power/src
export VERILOG_FILES = $(sort $(wildcard $(POWER_SRC_DIR)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(POWER_SRC_DIR)/rtl/part/*.sv))

# SPARE FIELD
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/spare_islands.tcl
export SPARE_SITES_SCRIPT = $(FLOW_DIR)/scripts/eco/spare_sites.py
export SPARE_LOAD_REACH = 100

# CLOCK TREE
# Release 1.3's tree was sg13g2_buf_16 throughout, with dummy loads for
# balance, and drew 20.8 mW of the partition's 53.1, 11.7 mW of it in the
# 464 leaf buffers. A leaf of eight flops within 50 um is about 35 fF, which
# sg13g2_buf_4 drives within the slew limit. The trunk keeps sg13g2_buf_16,
# since with sg13g2_buf_8 the mean register latency rose by 0.06 ns, past the
# latency that the top is balanced to. The flags repeat the level's
# clustering, since CTS_ARGS replaces them. Small gated groups are hung on
# the built tree by gate_clocks.tcl.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare_power.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair_power.tcl
export GATE_TREE_SINKS = 64

# With the gated groups at the register mean, the routed mean register
# latency was 1.539 ns against the 1.486 ns that the top is balanced to, and
# the latest sinks were gated groups. Aiming them 0.1 ns early brings both
# in, since they hold 1,700 of the 3,655 flip-flops.
export GATE_TARGET_OFFSET = 0.1

# REPAIR
# Sign-off's timer reads setup 0.06 to 0.18 ns worse than the flow's (run r6:
# +0.08 ns in the flow on routed parasitics, -0.065 ns at sign-off, on the
# same path), so repair after the tree and at global route works to a
# margin.
export SETUP_SLACK_MARGIN = 0.1
export CONSTRAINTS_FILE = $(FLOW_DIR)/tone_partition_power/repair.sdc
