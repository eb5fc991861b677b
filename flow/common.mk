export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
PDK_ROOT ?= /opt/pdk

export PLATFORM = ihp-sg13g2

# KIT VIEWS
# The platform folder lacks the 256x32 macro, so every SRAM view comes from the kit.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS) $(BLOCK_GDS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(BLOCK_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) $(BLOCK_TYP_LIBS)

# SYNTHESIS
# Logic is mapped against the slow corner, which sets the clock.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7076

# Flops map to the reset flop without Q_N, whose scan twin is sg13g2_sdfrbpq_1.
# The larger and dual-output flops are kept out so that repair cannot bring them back.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
  sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

# FLOORPLAN
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/global_connect.tcl

# LAYOUT
include $(FLOW_DIR)/layout.mk

# REPORTS
export SKIP_REPORT_METRICS = 1
