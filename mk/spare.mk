# RELEASE 1.2: SPARE CELLS
# Release 1.1's routed databases get a field of spare cells, tied low, by a
# scripted stage at each level. Nothing else changes: the RTL is release
# 1.1's patched copy, and the constraints and release cells stay as they are.

SPARE_FLOW ?= $(CURDIR)/build/spare/flow
SPARE_RELEASE_PART = $(ECO1_PART)
SPARE_RELEASE_TOP = $(ECO1_TOP)
SPARE_PART = $(SPARE_FLOW)/tone_partition/results
SPARE_TOP = $(SPARE_FLOW)/symbol_aligner/results
SPARE_SITES = $(CURDIR)/flow/scripts/eco/spare_sites.py
SPARE_SPLIT = $(CURDIR)/flow/scripts/eco/spef_split_nets.py
spare_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(SPARE_FLOW)/$(1) \
  RESULTS_DIR=$(SPARE_FLOW)/$(1)/results \
  LOG_DIR=$(SPARE_FLOW)/$(1)/logs \
  REPORTS_DIR=$(SPARE_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(SPARE_FLOW)/$(1)/objects \
  NUM_CORES=$(NUM_CORES)
spare_orfs_script = $(call spare_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(2))_$(3)

# The release database, constraints, chain list and netlists that the stage
# and the sign-off read.
SPARE_RELEASE_FILES = 1_2_yosys.v 6_final.sdc 6_1_fill.sdc scan_chains.txt

.PHONY: spare spare-part spare-views-part spare-top spare-image

# The router can end the wire of one tie input on another input pin of the
# same cell, and the extractor then leaves that wire apart from its net,
# which sign-off reads as partly unrouted. Each level's tie nets are
# extracted in a session of their own, and a net in pieces is routed again,
# up to three times.
spare_settle = for round in 1 2 3 4; do \
	  $(call spare_orfs_script,$(1),eco/spare_extract,$$round) SPARE_SPLIT_SCRIPT=$(SPARE_SPLIT) $(2) || exit 1; \
	  if [ ! -s $(SPARE_FLOW)/$(1)/results/spare_split.txt ]; then break; fi; \
	  if [ $$round = 4 ]; then echo "SPARE: tie nets still in pieces after three rounds"; exit 1; fi; \
	  $(call spare_orfs_script,$(1),eco/spare_reroute,$$round) $(2) || exit 1; \
	done

spare: spare-part spare-views-part spare-top

spare-part:
	rm -rf $(SPARE_FLOW)/tone_partition
	mkdir -p $(SPARE_PART)
	for file in $(SPARE_RELEASE_FILES); do cp $(SPARE_RELEASE_PART)/$$file $(SPARE_PART)/ || exit 1; done
	cp $(SPARE_RELEASE_PART)/6_final.odb $(SPARE_PART)/6_0_release.odb
	cp $(SPARE_RELEASE_PART)/6_final.sdc $(SPARE_PART)/6_0_release.sdc
	$(call spare_orfs_script,tone_partition,eco/spare_cells,6_1_fill) SPARE_SITES_SCRIPT=$(SPARE_SITES)
	$(call spare_settle,tone_partition)
	$(call spare_orfs,tone_partition) do-6_report do-gds

spare-views-part:
	for corner in slow fast typ; do \
	  $(call spare_orfs_script,tone_partition,write_views,$$corner) CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(SPARE_FLOW)/tone_partition/views
	cp $(SPARE_PART)/views/* $(SPARE_FLOW)/tone_partition/views/

# The top's stage reads release 1.2's partition views, and its GDS is merged
# with release 1.2's partition.
spare_top_views = PARTITION_VIEWS=$(SPARE_FLOW)/tone_partition/views BLOCK_GDS=$(SPARE_PART)/6_final.gds

spare-top:
	rm -rf $(SPARE_FLOW)/symbol_aligner
	mkdir -p $(SPARE_TOP)
	for file in $(SPARE_RELEASE_FILES); do cp $(SPARE_RELEASE_TOP)/$$file $(SPARE_TOP)/ || exit 1; done
	cp $(SPARE_RELEASE_TOP)/6_final.odb $(SPARE_TOP)/6_0_release.odb
	cp $(SPARE_RELEASE_TOP)/6_final.sdc $(SPARE_TOP)/6_0_release.sdc
	$(call spare_orfs_script,symbol_aligner,eco/spare_cells,6_1_fill) SPARE_SITES_SCRIPT=$(SPARE_SITES) \
	  $(spare_top_views)
	$(call spare_settle,symbol_aligner,$(spare_top_views))
	$(call spare_orfs,symbol_aligner) do-6_report do-gds $(spare_top_views)

# SIGN-OFF OF RELEASE 1.2
.PHONY: signoff-part-spare signoff-top-spare

signoff-part-spare:
	signoff run signoff/tone_partition_spare.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tone_partition_spare

signoff-top-spare:
	signoff run signoff/symbol_aligner_spare.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner_spare

# CI judges release 1.2's partition constraints on the ECO's synthesised
# netlist, since the spare stage needs the routed release 1.1.
.PHONY: early-spare
early-spare: eco1-synth-part
	signoff run signoff/tone_partition_spare.toml -j $(SIGNOFF_JOBS) --early $(ECO1_PART)/1_2_yosys.v

# Each level with its islands in red.
spare-image:
	$(call spare_orfs_script,tone_partition,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(SPARE_FLOW)/tone_partition_spares.png IMAGE_MARK="spare_*"
	$(call spare_orfs_script,symbol_aligner,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(SPARE_FLOW)/symbol_aligner_spares.png IMAGE_MARK="spare_*" $(spare_top_views)
	cp $(SPARE_FLOW)/tone_partition_spares.png $(SPARE_FLOW)/symbol_aligner_spares.png doc/images/
