export DESIGN_NAME = symbol_aligner
export DESIGN_NICKNAME = symbol_aligner

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The partition's macro is listed too, so that its wrapper elaborates.
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist

# PARTITION VIEWS
# The partitions are hardened macros, read as the abstract and timing views
# that make abstract-part writes from the partition's clock tree database.
PARTITION_VIEWS = $(PROJECT_ROOT)/build/flow/tone_partition/views
BLOCK_LEFS = $(PARTITION_VIEWS)/tone_partition.lef
BLOCK_SLOW_LIBS = $(PARTITION_VIEWS)/tone_partition_slow.lib
BLOCK_FAST_LIBS = $(PARTITION_VIEWS)/tone_partition_fast.lib
BLOCK_TYP_LIBS = $(PARTITION_VIEWS)/tone_partition_typ.lib

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = tone_partition
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/symbol_aligner/canonicalize.tcl
export SDC_FILE = $(PROJECT_ROOT)/constraints/symbol_aligner.func.sdc

# FLOORPLAN
# From south to north: a 30.24 um strip, four partitions with 26.46 um
# channels above each, and the 302.4 um top band (floorplan notes).
export DIE_AREA = 0 0 1749.12 3628.8
export CORE_AREA = 4.8 3.78 1744.32 3625.02
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/symbol_aligner/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/symbol_aligner/pins.tcl
export PDN_TCL = $(FLOW_DIR)/symbol_aligner/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/symbol_aligner/routing_blockages.tcl
# The floorplan script fixes every macro. The macro placer then only checks
# that each fits in the core with its halo, which a partition does only with
# less than its 25 um strips.
export MACRO_PLACE_HALO = 4 4
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.55
