export DESIGN_NAME = symbol_aligner
export DESIGN_NICKNAME = symbol_aligner

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partition's macro is listed too, so that its wrapper elaborates.
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist

# PARTITION VIEWS
# The partitions are hardened macros, read as the abstract and timing views
# of the routed partition before its antenna diodes, which make eco-part
# writes (sign-off times the top with the final views), and merged into the
# GDS from the partition's own. The later releases' stages give their own
# partition's views.
PARTITION_VIEWS = $(PROJECT_ROOT)/build/flow/tone_partition/views_layout
BLOCK_LEFS = $(PARTITION_VIEWS)/tone_partition.lef
BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/tone_partition_slow.lib
BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/tone_partition_fast.lib
BLOCK_TYP_LIBS = $(PARTITION_VIEWS)/tone_partition_typ.lib
BLOCK_GDS = $(PROJECT_ROOT)/build/flow/tone_partition/results/6_final.gds

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = tone_partition
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/symbol_aligner/canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/symbol_aligner.func.sdc

# FLOORPLAN
# From south to north: a 30.24 um strip, four partitions with 26.46 um
# channels above each, and the 302.4 um top band. The west and east strips
# are 49.92 um wide (floorplan notes).
export DIE_AREA = 0 0 1799.04 3628.8
export CORE_AREA = 4.8 3.78 1794.24 3625.02
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/symbol_aligner/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/symbol_aligner/pins.tcl
export PDN_TCL = $(FLOW_DIR)/symbol_aligner/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/symbol_aligner/routing_blockages.tcl
# The floorplan script fixes every macro. The macro placer then only checks
# that each fits in the core with its halo, which a partition does only with
# less than its 50 um strips.
export MACRO_PLACE_HALO = 4 4
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/symbol_aligner/global_place.tcl
export PARTITION_SCAN_CHAINS = $(PROJECT_ROOT)/build/flow/tone_partition/results/scan_chains.txt

# CLOCK TREE
# test_mode is held by case analysis, so neither port buffering nor repair
# sees its 5 mm net to the four partitions, which broke the slew limit at
# sign-off (runs t11 and t16). It gets a tree like scan_en's.
export HELD_PORT_TREES = test_mode
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SRAM_CLOCK_OFFSET = 0.5
# The trunk and the partition branches are buffered every 600 um.
export CLOCK_MAX_WIRE_LENGTH = 600
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/symbol_aligner/clock_balance.tcl
export PARTITION_LATENCY = $(PARTITION_VIEWS)/tone_partition_latency.txt

# ROUTING
# The diodes beside the partition pins load long nets, which broke the slew
# limit at sign-off by up to 0.66 ns with the block's 20% margin (run t10).
export SLEW_MARGIN = 50
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/symbol_aligner/global_route.tcl
