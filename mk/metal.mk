# RELEASE 1.3: FIRST METAL-ONLY FIX
# STATUS.coef_updated is wired from release 1.2's spare cells on the routed
# partition by a scripted stage that changes no cell, fill included. The
# patched RTL is synthesised only as the reference of equivalence. The top's
# own layout does not change: it is merged again with the new partition and
# timed with its views.

METAL_FLOW ?= $(CURDIR)/build/metal/flow
METAL_RELEASE_PART = $(SPARE_PART)
METAL_RELEASE_TOP = $(SPARE_TOP)
METAL_PART = $(METAL_FLOW)/tone_partition/results
METAL_TOP = $(METAL_FLOW)/symbol_aligner/results
metal_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(METAL_FLOW)/$(1) \
  RESULTS_DIR=$(METAL_FLOW)/$(1)/results \
  LOG_DIR=$(METAL_FLOW)/$(1)/logs \
  REPORTS_DIR=$(METAL_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(METAL_FLOW)/$(1)/objects \
  NUM_CORES=$(NUM_CORES)
metal_orfs_script = $(call metal_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(2))_$(3)

METAL_RELEASE_FILES = 6_final.sdc 6_1_fill.sdc scan_chains.txt spare_islands.csv spare_cells.csv \
  spare_loads.csv

.PHONY: metal metal-synth-part metal-part metal-views-part metal-top

metal: metal-part metal-views-part metal-top

# The reference netlist: release 1.3's RTL through release 1.0's synthesis.
metal-synth-part: metal-src
	mkdir -p $(METAL_FLOW)/reference
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/tone_partition/config.mk \
	  WORK_HOME=$(METAL_FLOW)/reference RESULTS_DIR=$(METAL_FLOW)/reference/results \
	  LOG_DIR=$(METAL_FLOW)/reference/logs REPORTS_DIR=$(METAL_FLOW)/reference/reports \
	  OBJECTS_DIR=$(METAL_FLOW)/reference/objects NUM_CORES=$(NUM_CORES) synth \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(METAL_SRC)/rtl/lib/*.sv)) $(sort $(wildcard $(CURDIR)/$(METAL_SRC)/rtl/part/*.sv))"

# The fix's nets are extracted in a session of their own, and a net that the
# extractor leaves in pieces is routed again, as in release 1.2's stage.
metal-part:
	rm -rf $(METAL_FLOW)/tone_partition
	mkdir -p $(METAL_PART)
	for file in $(METAL_RELEASE_FILES); do cp $(METAL_RELEASE_PART)/$$file $(METAL_PART)/ || exit 1; done
	cp $(METAL_RELEASE_PART)/6_final.odb $(METAL_PART)/6_0_release.odb
	cp $(METAL_RELEASE_PART)/6_final.sdc $(METAL_PART)/6_0_release.sdc
	$(call metal_orfs_script,tone_partition,eco/metal_fix,6_1_fill)
	for round in 1 2 3 4; do \
	  $(call metal_orfs_script,tone_partition,eco/spare_extract,$$round) SPARE_SPLIT_SCRIPT=$(SPARE_SPLIT) \
	    SPARE_SPLIT_NETS=$(METAL_PART)/metal_nets.txt || exit 1; \
	  if [ ! -s $(METAL_PART)/spare_split.txt ]; then break; fi; \
	  if [ $$round = 4 ]; then echo "METAL: nets still in pieces after three rounds"; exit 1; fi; \
	  $(call metal_orfs_script,tone_partition,eco/spare_reroute,$$round) || exit 1; \
	done
	$(call metal_orfs,tone_partition) do-6_report do-gds

metal-views-part:
	for corner in slow fast typ; do \
	  $(call metal_orfs_script,tone_partition,write_views,$$corner) CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(METAL_FLOW)/tone_partition/views
	cp $(METAL_PART)/views/* $(METAL_FLOW)/tone_partition/views/

# The top keeps release 1.2's database, netlist and parasitics. Its GDS is
# merged with release 1.3's partition, and its chain list, written at its
# placement, gains the partition's new flop in each of the four copies.
METAL_TOP_FILES = 1_2_yosys.v 6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_final.v 6_1_fill.sdc \
  scan_chains.txt spare_islands.csv spare_cells.csv spare_loads.csv
metal_top_views = PARTITION_VIEWS=$(METAL_FLOW)/tone_partition/views BLOCK_GDS=$(METAL_PART)/6_final.gds

metal-top:
	rm -rf $(METAL_FLOW)/symbol_aligner
	mkdir -p $(METAL_TOP) $(METAL_FLOW)/symbol_aligner/logs $(METAL_FLOW)/symbol_aligner/reports
	for file in $(METAL_TOP_FILES); do cp $(METAL_RELEASE_TOP)/$$file $(METAL_TOP)/ || exit 1; done
	python3 flow/scripts/eco/top_chains.py --old-partition $(METAL_RELEASE_PART)/scan_chains.txt \
	  --new-partition $(METAL_PART)/scan_chains.txt --top $(METAL_TOP)/scan_chains.txt
	$(call metal_orfs,symbol_aligner) do-gds $(metal_top_views)

# SIGN-OFF OF RELEASE 1.3
.PHONY: signoff-part-metal signoff-top-metal early-metal metal-image

signoff-part-metal:
	signoff run signoff/tone_partition_metal.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tone_partition_metal

signoff-top-metal:
	signoff run signoff/symbol_aligner_metal.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner_metal

# CI judges release 1.3's partition constraints on the reference netlist,
# since the fix needs the routed release 1.2.
early-metal: metal-synth-part
	signoff run signoff/tone_partition_metal.toml -j $(SIGNOFF_JOBS) --early $(METAL_FLOW)/reference/results/1_2_yosys.v

# The partition with the used spares and the new wires in red.
metal-image:
	$(call metal_orfs_script,tone_partition,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(METAL_FLOW)/tone_partition_metal.png IMAGE_MARK="spare_p16_ff spare_p16_inv_a spare_p16_nand3 spare_p16_aoi21 spare_p16_nand2 spare_p16_oai21 spare_p16_nor2 spare_p16_mux2 spare_p16_buf4 spare_p31_mux2" \
	  IMAGE_NETS=$(METAL_PART)/metal_nets.txt IMAGE_WIDTH=960
	cp $(METAL_FLOW)/tone_partition_metal.png doc/images/

# TIMING OF THE FIX
# The paths through the used spares and the tapped nets, and the joined clock
# leaf, on release 1.2 and release 1.3 at both corners and modes.
# The release 1.2 side has a name of its own, because the release 1.3
# checks point SPARE_FLOW at release 1.3's results.
METAL_TIMING_OUT ?= build/metal/checks/metal_timing
METAL_TIMING_BEFORE ?= $(CURDIR)/build/spare/flow
.PHONY: metal-timing
metal-timing:
	python3 scripts/timing/metal_paths.py --before $(METAL_TIMING_BEFORE) --after $(METAL_FLOW) \
	  --out $(METAL_TIMING_OUT) --jobs 4

# The partition chain bench's runs on release 1.3's patched copy, which the
# planted faults of the bit's equation must fail. It does not remake the
# copy, so that a fault planted in it stays.
.PHONY: metal-chain-bench
metal-chain-bench:
	sh tests/metal/chain_bench.sh
