export DESIGN_NAME = tone_partition
export DESIGN_NICKNAME = tone_partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tone_partition.func.sdc

# FLOORPLAN
# The width is two SRAMs with a 99.5 um gap and 15.4 um at each end, the
# height the placed cell area over 0.53 plus the SRAMs (floorplan notes).
export DIE_AREA = 0 0 1699.2 797.58
export CORE_AREA = 4.8 3.78 1694.4 793.80
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tone_partition/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/tone_partition/pins.tcl
export PDN_TCL = $(FLOW_DIR)/tone_partition/pdn.tcl
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tone_partition/global_place.tcl

# CLOCK TREE
# Each SRAM clock is scheduled 0.5 ns ahead of the register mean, which
# closes the hold of its write data, mask and address inputs (offset table).
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SRAM_CLOCK_OFFSET = 0.5
