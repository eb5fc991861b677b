# STATIC IR DROP BY LEVEL
# Each level's own drop at the slow corner, against its share of the block's
# 3% (ir_drop_pct in its limits). The top reads each partition's power from
# the partition's run, so ir-checks runs the partition first.

PDK_ROOT ?= /opt/pdk
LEVEL ?= tone_partition
IR_FLOW ?= build/flow
IR_OUT ?= build/ir_drop
IR_DIR ?= $(IR_OUT)/$(LEVEL)
IR_RESULTS = $(IR_FLOW)/$(LEVEL)/results
IR_ODB ?= $(IR_RESULTS)/6_final.odb
IR_SPEF ?= $(IR_RESULTS)/6_final.spef
IR_SDC ?= $(IR_RESULTS)/6_final.sdc
IR_SIGNOFF_PART ?= build/signoff/tone_partition
IR_SIGNOFF_TOP ?= build/signoff/symbol_aligner
IR_SIGNOFF ?= build/signoff/$(LEVEL)
IR_ACTIVITY ?= $(IR_SIGNOFF)/activity/activity.tcl
IR_SUPPLY = 1.08

ir_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
ir_stdcell = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The partition is fed where the top's TopMetal2 straps cross its TopMetal1
# pins, every 48 um. The top's TopMetal2 pins, at a 48 um pitch, are fed at
# both ends, where the chip's ring meets them.
ir_libs_tone_partition = $(ir_stdcell) $(call ir_sram,RM_IHPSG13_1P_256x64_c2_bm_bist)
ir_step_tone_partition = 48
ir_blocks_tone_partition =

ir_libs_symbol_aligner = $(ir_stdcell) $(call ir_sram,RM_IHPSG13_1P_256x32_c2_bm_bist) \
  $(call ir_sram,RM_IHPSG13_1P_64x64_c2_bm_bist) \
  $(IR_FLOW)/tone_partition/views/tone_partition_slow.lib
ir_step_symbol_aligner = 0
ir_blocks_symbol_aligner = tone_partition $(IR_OUT)/tone_partition/power_w.txt

.PHONY: ir-drop ir-drop-part ir-drop-top ir-checks
ir-drop:
	mkdir -p $(IR_DIR)
	DESIGN=$(LEVEL) OUT=$(IR_DIR) ODB=$(IR_ODB) SPEF=$(IR_SPEF) SDC=$(IR_SDC) \
	  LIBS="$(ir_libs_$(LEVEL))" ACTIVITY=$(IR_ACTIVITY) SUPPLY=$(IR_SUPPLY) \
	  SOURCE_STEP=$(ir_step_$(LEVEL)) BLOCK_POWER="$(ir_blocks_$(LEVEL))" \
	  LIMITS=signoff/$(LEVEL).limits.toml \
	  openroad -no_init -no_splash -threads 4 -log $(IR_DIR)/ir_drop.log -exit scripts/ir_drop/ir_drop.tcl

ir-drop-part:
	$(MAKE) --no-print-directory ir-drop LEVEL=tone_partition IR_SIGNOFF=$(IR_SIGNOFF_PART)

ir-drop-top:
	$(MAKE) --no-print-directory ir-drop LEVEL=symbol_aligner IR_SIGNOFF=$(IR_SIGNOFF_TOP)

ir-checks:
	$(MAKE) --no-print-directory ir-drop-part
	$(MAKE) --no-print-directory ir-drop-top
