# RELEASE 2.2: ANTENNA REPAIR OF THE TOP
# Release 2.1's routed top gains a diode beside each SRAM pin in
# ANTENNA_ECO_PINS, by a scripted stage on its database. The RTL, the
# netlist's logic and the partition are release 2.1's. Release 2.1's flow now
# ends with the same stage for the one pin that its top had over the limit
# (BROADCAST_ANTENNA_PINS), so the list here is empty and the stage hands on
# release 2.1's top as it is.

ANTENNA_ECO_FLOW ?= $(CURDIR)/build/antenna/flow
ANTENNA_ECO_TOP = $(ANTENNA_ECO_FLOW)/symbol_aligner/results
antenna_eco_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(ANTENNA_ECO_FLOW)/$(1) \
  RESULTS_DIR=$(ANTENNA_ECO_FLOW)/$(1)/results \
  LOG_DIR=$(ANTENNA_ECO_FLOW)/$(1)/logs \
  REPORTS_DIR=$(ANTENNA_ECO_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(ANTENNA_ECO_FLOW)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) $(power_top_views)
antenna_eco_orfs_script = $(call antenna_eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(2))_$(3)

# The pins of nets over the limit in release 2.1's top GDS, judged by the
# stricter antenna deck (make antenna-strict-r21): none.
ANTENNA_ECO_PINS =
ANTENNA_ECO_FILES = 1_2_yosys.v 1_2_yosys.sdc 6_final.sdc 6_1_fill.sdc scan_chains.txt spare_islands.csv \
  spare_cells.csv spare_loads.csv

.PHONY: antenna-eco

antenna-eco:
	rm -rf $(ANTENNA_ECO_FLOW)/symbol_aligner
	mkdir -p $(ANTENNA_ECO_TOP) $(ANTENNA_ECO_FLOW)/symbol_aligner/logs $(ANTENNA_ECO_FLOW)/symbol_aligner/reports
	ln -sfn $(POWER_FLOW)/tone_partition $(ANTENNA_ECO_FLOW)/tone_partition
	for file in $(ANTENNA_ECO_FILES); do cp $(BROADCAST_TOP)/$$file $(ANTENNA_ECO_TOP)/ || exit 1; done
	cp $(BROADCAST_TOP)/6_final.odb $(ANTENNA_ECO_TOP)/6_0_release.odb
	cp $(BROADCAST_TOP)/6_final.sdc $(ANTENNA_ECO_TOP)/6_0_release.sdc
	if [ -n "$(strip $(ANTENNA_ECO_PINS))" ]; then \
	  $(call antenna_eco_orfs_script,symbol_aligner,eco/antenna_eco,6_1_fill) ECO_PREFIX=eco22_ \
	    ECO_ANTENNA_PINS="$(ANTENNA_ECO_PINS)"; \
	else \
	  cp $(ANTENNA_ECO_TOP)/6_0_release.odb $(ANTENNA_ECO_TOP)/6_1_fill.odb && \
	  : > $(ANTENNA_ECO_TOP)/6_0_nets.txt && : > $(ANTENNA_ECO_TOP)/6_0_cells.txt; \
	fi
	test -f $(ANTENNA_ECO_TOP)/6_1_fill.odb
	$(call antenna_eco_orfs,symbol_aligner) do-6_report do-gds

# SIGN-OFF OF RELEASE 2.2
.PHONY: signoff-top-antenna

signoff-top-antenna:
	signoff run signoff/symbol_aligner_antenna.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner_antenna

# RELEASE 2.2 CHECKS
# Release 2.1's own checks, read from this release's flow folder, and the
# stricter antenna deck on its top. The IR drop takes the top's workload
# activity from this release's sign-off run.
ANTENNA_CHECKS ?= build/antenna/checks
ANTENNA_SIGNOFF_TOP ?= build/signoff/symbol_aligner_antenna

antenna_settings = SPARE_FLOW=$(ANTENNA_ECO_FLOW) SPARE_DESIGNED_LEVELS=tone_partition \
  SCAN_FLOW=$(ANTENNA_ECO_FLOW) SCAN_OUT=$(ANTENNA_CHECKS)/scan_shift \
  TIMING_FLOW=$(ANTENNA_ECO_FLOW) TIMING_OUT=$(ANTENNA_CHECKS)/timing TIMING_CONFIGS=tone_partition_power \
  OFFSET_JUDGE=limits \
  IR_FLOW=$(ANTENNA_ECO_FLOW) IR_OUT=$(ANTENNA_CHECKS)/ir_drop \
  IR_SIGNOFF_PART=$(BROADCAST_SIGNOFF_PART) IR_SIGNOFF_TOP=$(ANTENNA_SIGNOFF_TOP) \
  BROADCAST_SIGNOFF_TOP=$(ANTENNA_SIGNOFF_TOP) \
  FLOORPLAN_FLOW=$(ANTENNA_ECO_FLOW) ANTENNA_FLOW=$(ANTENNA_ECO_FLOW) ANTENNA_OUT=$(ANTENNA_CHECKS)/antenna

antenna_steps = scan-shift-top flat-timing clock-skew offset-table offset-closing hold-area broadcast-activity \
  ir-drop-part ir-drop-top floorplan-final-top spare-field-part spare-field-top spare-field-top-band \
  antenna-strict antenna-strict-fault

.PHONY: antenna-checks antenna-image antenna-image-part

antenna-checks:
	@status=0; \
	for step in $(antenna_steps); do \
	  $(MAKE) --no-print-directory $$step $(antenna_settings) || status=1; \
	done; \
	exit $$status

# The top with the diodes in red and their nets in yellow. Release 2.2's top
# is release 2.1's, whose last stage places the diode.
antenna-image:
	$(call broadcast_orfs_script,symbol_aligner,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(BROADCAST_FLOW)/symbol_aligner_antenna.png IMAGE_MARK="eco21_antenna_*" \
	  IMAGE_NETS=$(BROADCAST_TOP)/6_1_eco_antenna_nets.txt
	cp $(BROADCAST_FLOW)/symbol_aligner_antenna.png doc/images/

# Release 1.0's partition with its antenna diodes in red and their nets in
# yellow.
antenna-image-part:
	$(call orfs_script,tone_partition,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(BUILD)/tone_partition_antenna.png IMAGE_MARK="antenna_*" \
	  IMAGE_NETS=$(BUILD)/tone_partition/results/6_1_eco_antenna_nets.txt
	cp $(BUILD)/tone_partition_antenna.png doc/images/
