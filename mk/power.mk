# RELEASE 2.0: POWER RECOVERY
# The partition is laid out again from the patched copy by the release flow,
# with its own configuration for the spare field and the clock tree. The
# block outline stays, so the top keeps release 1.3's layout, merged again
# with the new partition and timed with its views.

POWER_FLOW ?= $(CURDIR)/build/power/flow
POWER_PART = $(POWER_FLOW)/tone_partition/results
POWER_TOP = $(POWER_FLOW)/symbol_aligner/results
power_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
  WORK_HOME=$(POWER_FLOW)/$(1) \
  RESULTS_DIR=$(POWER_FLOW)/$(1)/results \
  LOG_DIR=$(POWER_FLOW)/$(1)/logs \
  REPORTS_DIR=$(POWER_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(POWER_FLOW)/$(1)/objects \
  NUM_CORES=$(NUM_CORES)
power_part = $(call power_orfs,tone_partition,tone_partition_power)
power_part_script = $(power_part) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(1))_$(2)
power_restart = flow/scripts/restart.sh $(POWER_PART)

.PHONY: power power-restart-part power-synth-part power-place-part power-cts-part power-route-part
.PHONY: power-final-part power-views-part power-top power-estimate power-image

power: power-views-part power-top

power-restart-part:
	@$(power_restart) 1_synth flow/common.mk flow/tone_partition/config.mk flow/tone_partition_power/config.mk \
	  $(wildcard $(POWER_SRC)/rtl/*/*.sv)
	@$(power_restart) 2_1_floorplan flow/tone_partition/floorplan.tcl flow/tone_partition/pins.tcl \
	  flow/scripts/scan_replace.tcl flow/scripts/tracks.tcl flow/scripts/fastroute.tcl
	@$(power_restart) 2_4_floorplan_pdn flow/tone_partition/pdn.tcl
	@$(power_restart) 3_1_place_gp_skip_io flow/scripts/spare_islands.tcl flow/scripts/eco/spare_sites.py
	@$(power_restart) 3_3_place_gp flow/tone_partition/global_place.tcl flow/scripts/scan_stitch.tcl \
	  flow/scripts/sram_registers.tcl flow/scripts/path_buffers.tcl
	@$(power_restart) 3_4_place_resized flow/scripts/repair_setup.tcl
	@$(power_restart) 3_5_place_dp flow/scripts/global_connect.tcl
	@$(power_restart) 4_1_cts flow/layout.mk flow/scripts/cts_repair.tcl flow/scripts/cts_repair_power.tcl \
	  flow/scripts/spare_loads.tcl flow/scripts/cts_prepare.tcl flow/scripts/cts_prepare_power.tcl \
	  flow/scripts/gate_clocks.tcl flow/scripts/sram_clocks.tcl \
	  flow/scripts/held_port_trees.tcl flow/scripts/lockup_clocks.tcl flow/scripts/path_buffers.tcl \
	  flow/scripts/clock_tree_report.tcl flow/tone_partition_power/repair.sdc
	@$(power_restart) 5_1_grt flow/scripts/global_route.tcl
	@$(power_restart) 6_1_eco flow/scripts/eco_repair.tcl

power-synth-part: power-src power-restart-part
	$(power_part) synth

power-place-part: power-src power-restart-part
	$(power_part) place

power-cts-part: power-src power-restart-part
	$(power_part) cts

power-route-part: power-src power-restart-part
	$(power_part) route

# The last slew and capacitance misses are repaired on the routed database,
# as in release 1.0. The spare field's free loads are then recorded from the
# final database.
power-final-part: power-src power-restart-part
	$(power_part) finish
	@if [ ! -f $(POWER_PART)/6_1_eco.odb ] || [ $(POWER_PART)/5_3_fillcell.odb -nt $(POWER_PART)/6_1_eco.odb ]; then \
	  $(call power_part_script,eco_repair,6_1_fill) && \
	  test -f $(POWER_PART)/6_1_eco.odb && \
	  cp $(POWER_PART)/6_1_eco.odb $(POWER_PART)/6_1_fill.odb && \
	  $(power_part) do-6_report do-gds; \
	fi
	$(call power_part_script,spare_loads_final,6_final)

# Timing views, one corner a session.
power-views-part: power-final-part
	for corner in slow fast typ; do \
	  $(call power_part_script,write_views,$$corner) CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(POWER_FLOW)/tone_partition/views
	for view in $(POWER_PART)/views/*; do \
	  cmp -s $$view $(POWER_FLOW)/tone_partition/views/$$(basename $$view) || \
	    cp $$view $(POWER_FLOW)/tone_partition/views/; \
	done

# The top keeps release 1.3's database, netlist and parasitics. Its chain
# list takes the new partition's chains in each of the four copies.
POWER_TOP_FILES = 1_2_yosys.v 6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_final.v 6_1_fill.sdc \
  scan_chains.txt spare_islands.csv spare_cells.csv spare_loads.csv
power_top_views = PARTITION_VIEWS=$(POWER_FLOW)/tone_partition/views BLOCK_GDS=$(POWER_PART)/6_final.gds

power-top: power-views-part
	rm -rf $(POWER_FLOW)/symbol_aligner
	mkdir -p $(POWER_TOP) $(POWER_FLOW)/symbol_aligner/logs $(POWER_FLOW)/symbol_aligner/reports
	for file in $(POWER_TOP_FILES); do cp $(METAL_TOP)/$$file $(POWER_TOP)/ || exit 1; done
	python3 flow/scripts/eco/top_chains.py --old-partition $(METAL_PART)/scan_chains.txt \
	  --new-partition $(POWER_PART)/scan_chains.txt --top $(POWER_TOP)/scan_chains.txt
	$(call power_orfs,symbol_aligner,symbol_aligner) do-gds $(power_top_views)

# An estimate of a stage's power at the typical corner on placement
# parasitics, with release 1.3's workload activity where names match, for
# example make power-estimate STAGE=4_cts.
POWER_ACTIVITY ?= $(CURDIR)/build/signoff/tone_partition_metal/activity/activity.tcl
power-estimate:
	$(call power_part_script,power_estimate,$(STAGE)) CORNERS=typ POWER_STAGE=$(STAGE) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_TABLE=$(POWER_FLOW)/tone_partition/power_$(STAGE).tsv

power-image:
	$(call power_part_script,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(POWER_FLOW)/tone_partition_power.png IMAGE_WIDTH=960
	cp $(POWER_FLOW)/tone_partition_power.png doc/images/

# SIGN-OFF OF RELEASE 2.0
.PHONY: signoff-part-power signoff-top-power early-power

signoff-part-power:
	signoff run signoff/tone_partition_power.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tone_partition_power

signoff-top-power:
	signoff run signoff/symbol_aligner_power.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner_power

# CI places the release 2.0 partition, holds it to the flow's own checks of
# constraints, macros and supplies, and judges it by signoff --early.
power-ci-place: power-place-part
	$(call power_part_script,check_place,3_place) CHECK_STAGE=3_place

early-power: power-ci-place
	signoff run signoff/tone_partition_power.toml -j $(SIGNOFF_JOBS) --early $(POWER_PART)/3_place.odb

# The mean register clock arrival of a placed stage at the slow corner, for
# example make power-latency STAGE=4_cts, and the same of release 1.0.
power-latency:
	$(call power_part_script,clock_latency,$(STAGE)) CORNERS=slow LATENCY_STAGE=$(STAGE)

release-latency:
	$(call orfs_script,tone_partition,clock_latency,$(STAGE)) CORNERS=slow LATENCY_STAGE=$(STAGE)

power-report-part:
	$(call power_part_script,report_stage,$(STAGE)) REPORT_STAGE=$(STAGE)
