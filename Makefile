FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := $(CURDIR)/build/flow

.PHONY: all
all: place-top

# IMPLEMENTATION
# Each level runs OpenROAD-flow-scripts with its own config.mk. Results,
# logs and reports of a level go under build/flow/<level>/.
orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES)

# One of the project's scripts on a level's database, in the flow's settings.
orfs_script = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(2))_$(3)

# A hook script that changed restarts its level at the stage that runs it.
restart = flow/scripts/restart.sh $(BUILD)/$(1)/results

# PARTITION
.PHONY: restart-part synth-part floorplan-part place-part cts-part route-part final-part
.PHONY: eco-part abstract-part views-part report-part scan-timing-part image-part image-part-routed
restart-part:
	@$(call restart,tone_partition) 1_synth flow/common.mk flow/tone_partition/config.mk
	@$(call restart,tone_partition) 2_1_floorplan flow/tone_partition/floorplan.tcl \
	  flow/tone_partition/pins.tcl flow/scripts/scan_replace.tcl flow/scripts/tracks.tcl \
	  flow/scripts/fastroute.tcl
	@$(call restart,tone_partition) 2_4_floorplan_pdn flow/tone_partition/pdn.tcl
	@$(call restart,tone_partition) 3_3_place_gp flow/tone_partition/global_place.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/sram_registers.tcl flow/scripts/path_buffers.tcl
	@$(call restart,tone_partition) 3_4_place_resized flow/scripts/repair_setup.tcl
	@$(call restart,tone_partition) 3_5_place_dp flow/scripts/global_connect.tcl
	@$(call restart,tone_partition) 4_1_cts flow/layout.mk flow/scripts/cts_repair.tcl \
	  flow/scripts/cts_prepare.tcl flow/scripts/sram_clocks.tcl flow/scripts/held_port_trees.tcl \
	  flow/scripts/lockup_clocks.tcl flow/scripts/path_buffers.tcl
	@$(call restart,tone_partition) 5_1_grt flow/scripts/global_route.tcl
	@$(call restart,tone_partition) 6_1_eco flow/scripts/eco_repair.tcl
	@$(call restart,tone_partition) 6_1_eco_antenna flow/scripts/eco/antenna_eco.tcl \
	  flow/scripts/eco/antenna_splice.py flow/scripts/eco/check_splice.tcl flow/tone_partition/antenna_pins.txt

synth-part: restart-part
	$(call orfs,tone_partition) synth

floorplan-part: restart-part
	$(call orfs,tone_partition) floorplan

place-part: restart-part
	$(call orfs,tone_partition) place

cts-part: restart-part
	$(call orfs,tone_partition) cts

route-part: restart-part
	$(call orfs,tone_partition) route

final-part: restart-part
	$(call orfs,tone_partition) finish

# ECO
# The last slew and capacitance misses of the routed partition are repaired
# on its database, on the routed parasitics. Then each SRAM pin in
# flow/tone_partition/antenna_pins.txt gets an antenna diode beside it and
# its net is routed again (flow/scripts/eco/antenna_eco.tcl). The router
# also rewrites stretches of other nets, clock trunks among them, which
# would move the timing views by some femtoseconds and with them the top's
# layout, so only the diodes, the fill around them and the wires of the
# rerouted nets are spliced into the repaired database
# (flow/scripts/eco/antenna_splice.py), whose placement, antennas and design
# rules are checked (flow/scripts/eco/check_splice.tcl). The report and GDS
# are then written again. It runs once for each routed database.
# The new wires still move some of the timing views' arcs by up to half a
# picosecond, through their coupling to neighbours, and the top's global
# placement follows such changes. The top is therefore laid out against the
# views of the partition as it was before its diodes (views_layout), written
# here, and sign-off and the project's checks time it with the final views
# (views), as release 1.1's top is timed with its partition's new views.
PART_RESULTS = $(BUILD)/tone_partition/results
PART_VIEWS_LAYOUT = $(BUILD)/tone_partition/views_layout
ECO_PART = $(PART_RESULTS)/6_1_eco_splice.odb
PART_ANTENNA_PINS = $(shell grep -v '^\#' flow/tone_partition/antenna_pins.txt)
eco-part: final-part
	@if [ ! -f $(ECO_PART) ] || [ $(PART_RESULTS)/5_3_fillcell.odb -nt $(ECO_PART) ]; then \
	  $(call orfs_script,tone_partition,eco_repair,6_1_fill) && \
	  test -f $(PART_RESULTS)/6_1_eco.odb && \
	  cp $(PART_RESULTS)/6_1_eco.odb $(PART_RESULTS)/6_1_fill.odb && \
	  $(call orfs,tone_partition) do-6_report && \
	  for corner in slow fast typ; do \
	    $(call orfs_script,tone_partition,write_views,layout_$$corner) CORNERS=$$corner || exit 1; \
	  done && \
	  mkdir -p $(PART_VIEWS_LAYOUT) && \
	  for view in $(PART_RESULTS)/views/*; do \
	    cmp -s $$view $(PART_VIEWS_LAYOUT)/$$(basename $$view) || cp $$view $(PART_VIEWS_LAYOUT)/; \
	  done && \
	  $(call orfs_script,tone_partition,eco/antenna_eco,6_1_eco) ECO_START=6_1_eco ECO_START_SDC=6_1_fill \
	    ECO_RESULT=6_1_eco_antenna ECO_LISTS=6_1_eco_antenna ECO_PREFIX=antenna_ \
	    ECO_ANTENNA_PINS="$(PART_ANTENNA_PINS)" && \
	  SPLICE_START=$(PART_RESULTS)/6_1_eco.odb SPLICE_ECO=$(PART_RESULTS)/6_1_eco_antenna.odb \
	    SPLICE_NETS=$(PART_RESULTS)/6_1_eco_antenna_nets.txt SPLICE_OUT=$(ECO_PART) \
	    openroad -python -exit -no_splash flow/scripts/eco/antenna_splice.py \
	    > $(BUILD)/tone_partition/logs/6_1_eco_splice.log 2>&1 && \
	  grep '^SPLICE' $(BUILD)/tone_partition/logs/6_1_eco_splice.log && \
	  SPLICE_DB=$(ECO_PART) SPLICE_DRC=$(BUILD)/tone_partition/reports/6_1_eco_splice_drc.rpt \
	    openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/eco/check_splice.tcl \
	    > $(BUILD)/tone_partition/logs/6_1_eco_splice_check.log 2>&1 && \
	  grep '^SPLICE CHECK' $(BUILD)/tone_partition/logs/6_1_eco_splice_check.log && \
	  test -f $(ECO_PART) && \
	  cp $(ECO_PART) $(PART_RESULTS)/6_1_fill.odb && \
	  $(call orfs,tone_partition) do-6_report do-gds; \
	fi

# The abstract and the timing views come from the routed partition, one
# corner a session.
abstract-part: eco-part
	for corner in slow fast typ; do \
	  $(call orfs_script,tone_partition,write_views,$$corner) CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(BUILD)/tone_partition/views
	for view in $(BUILD)/tone_partition/results/views/*; do \
	  cmp -s $$view $(BUILD)/tone_partition/views/$$(basename $$view) || \
	    cp $$view $(BUILD)/tone_partition/views/; \
	done

# The top's synthesis and CI's early check need only the partition's pins and
# timing views. Without the routed views they are written from the
# partition's clock tree, as in CI, where the partition is not routed, to
# both folders.
views-part:
	if [ ! -f $(BUILD)/tone_partition/views/tone_partition_latency.txt ]; then \
	  $(MAKE) --no-print-directory cts-part && \
	  mkdir -p $(BUILD)/tone_partition/views $(PART_VIEWS_LAYOUT) && \
	  for corner in slow fast typ; do \
	    $(call orfs,tone_partition) ABSTRACT_SOURCE=4_cts CORNERS=$$corner do-generate_abstract && \
	    cp $(BUILD)/tone_partition/results/tone_partition_$$corner.lib $(BUILD)/tone_partition/views/ || exit 1; \
	  done && \
	  cp $(BUILD)/tone_partition/results/tone_partition.lef $(BUILD)/tone_partition/views/ && \
	  cp $(BUILD)/tone_partition/views/* $(PART_VIEWS_LAYOUT)/; \
	fi

# Any saved stage can be reported, for example make report-part STAGE=6_final.
STAGE ?= 3_place
report-part:
	$(call orfs_script,tone_partition,report_stage,$(STAGE)) REPORT_STAGE=$(STAGE)

# Shift-mode timing of the scan enable, the lockup latches and the hops
# between segments, for example make scan-timing-part STAGE=6_final.
scan-timing-part:
	$(call orfs_script,tone_partition,scan_timing,$(STAGE)) REPORT_STAGE=$(STAGE)

image-part:
	$(call orfs_script,tone_partition,layout_image,3_place) IMAGE_STAGE=3_place \
	  IMAGE_FILE=$(BUILD)/tone_partition_placed.png
	cp $(BUILD)/tone_partition_placed.png doc/images/

image-part-routed:
	$(call orfs_script,tone_partition,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(BUILD)/tone_partition_routed.png
	cp $(BUILD)/tone_partition_routed.png doc/images/

# TOP
# The top reads the partition's views from its first netlist on.
.PHONY: restart-top synth-top place-top cts-top route-top final-top report-top scan-timing-top check-top
.PHONY: image-top image-top-routed
restart-top:
	@$(call restart,symbol_aligner) 1_synth flow/common.mk flow/symbol_aligner/config.mk
	@$(call restart,symbol_aligner) 2_1_floorplan flow/symbol_aligner/floorplan.tcl \
	  flow/symbol_aligner/pins.tcl flow/scripts/scan_replace.tcl flow/scripts/tracks.tcl \
	  flow/scripts/fastroute.tcl
	@$(call restart,symbol_aligner) 2_4_floorplan_pdn flow/symbol_aligner/pdn.tcl \
	  flow/symbol_aligner/routing_blockages.tcl
	@$(call restart,symbol_aligner) 3_3_place_gp flow/symbol_aligner/global_place.tcl \
	  flow/scripts/scan_stitch.tcl flow/scripts/sram_registers.tcl flow/scripts/path_buffers.tcl
	@$(call restart,symbol_aligner) 3_4_place_resized flow/scripts/repair_setup.tcl
	@$(call restart,symbol_aligner) 3_5_place_dp flow/scripts/global_connect.tcl
	@$(call restart,symbol_aligner) 4_1_cts flow/layout.mk flow/scripts/cts_repair.tcl \
	  flow/scripts/cts_prepare.tcl flow/scripts/sram_clocks.tcl flow/symbol_aligner/clock_balance.tcl \
	  flow/scripts/held_port_trees.tcl flow/scripts/lockup_clocks.tcl flow/scripts/path_buffers.tcl
	@$(call restart,symbol_aligner) 5_1_grt flow/scripts/global_route.tcl flow/symbol_aligner/global_route.tcl
	@$(call restart,symbol_aligner) 6_1_eco flow/scripts/eco_repair.tcl

synth-top: restart-top views-part
	$(call orfs,symbol_aligner) synth

place-top: restart-top abstract-part
	$(call orfs,symbol_aligner) place

cts-top: restart-top abstract-part
	$(call orfs,symbol_aligner) cts

route-top: restart-top abstract-part
	$(call orfs,symbol_aligner) route

# The top's routed database gets the same ECO as the partition's. The flow
# merges the partition's GDS only when it first writes the top's, so a
# partition changed by its ECO is merged again here.
ECO_TOP = $(BUILD)/symbol_aligner/results/6_1_eco.odb
final-top: restart-top abstract-part
	$(call orfs,symbol_aligner) finish
	@if [ ! -f $(ECO_TOP) ] || [ $(BUILD)/symbol_aligner/results/5_3_fillcell.odb -nt $(ECO_TOP) ]; then \
	  $(call orfs_script,symbol_aligner,eco_repair,6_1_fill) && \
	  test -f $(ECO_TOP) && \
	  cp $(ECO_TOP) $(BUILD)/symbol_aligner/results/6_1_fill.odb && \
	  $(call orfs,symbol_aligner) do-6_report do-gds; \
	fi
	if [ $(BUILD)/tone_partition/results/6_final.gds -nt $(BUILD)/symbol_aligner/results/6_final.gds ]; then \
	  $(call orfs,symbol_aligner) do-gds; \
	fi

report-top:
	$(call orfs_script,symbol_aligner,report_stage,$(STAGE)) REPORT_STAGE=$(STAGE)

scan-timing-top:
	$(call orfs_script,symbol_aligner,scan_timing,$(STAGE)) REPORT_STAGE=$(STAGE)

check-top:
	$(call orfs_script,symbol_aligner,check_place,3_place) CHECK_STAGE=3_place

image-top:
	$(call orfs_script,symbol_aligner,layout_image,3_place) IMAGE_STAGE=3_place \
	  IMAGE_FILE=$(BUILD)/symbol_aligner_placed.png
	cp $(BUILD)/symbol_aligner_placed.png doc/images/

image-top-routed:
	$(call orfs_script,symbol_aligner,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(BUILD)/symbol_aligner_routed.png
	cp $(BUILD)/symbol_aligner_routed.png doc/images/

# CONTINUOUS INTEGRATION
# The partition through placement, then the flow's own checks of
# constraints, macros and supplies on that database.
.PHONY: ci-place
ci-place: place-part
	$(call orfs_script,tone_partition,check_place,3_place) CHECK_STAGE=3_place

# CLEAN
.PHONY: clean-part clean-top
clean-part:
	rm -rf $(BUILD)/tone_partition

clean-top:
	rm -rf $(BUILD)/symbol_aligner

include mk/verify.mk
include mk/scan.mk
include mk/timing.mk
include mk/ir.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/eco.mk
include mk/eco_checks.mk
include mk/spare.mk
include mk/spare_field.mk
include mk/spare_checks.mk
include mk/metal_src.mk
include mk/metal.mk
include mk/metal_checks.mk
include mk/power_src.mk
include mk/power.mk
include mk/lockstep.mk
include mk/power_checks.mk
include mk/broadcast_src.mk
include mk/broadcast_bench.mk
include mk/broadcast.mk
include mk/broadcast_checks.mk
include mk/antenna.mk
include mk/antenna_eco.mk
include mk/topmetal2.mk
