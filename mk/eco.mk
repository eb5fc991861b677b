# ECO 1: SHORT GAP BETWEEN SYMBOLS
# The released RTL, bench and model stay as they are. The change is a patch
# that is applied to a copy under build/eco/src, which the ECO's synthesis,
# sign-off configurations and checks read.

ECO_SRC = build/eco/src
ECO_PATCH = eco/short_gap.patch

.PHONY: eco-src
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)

# PARTITION
# The patched RTL is synthesised with the release's script into the ECO's
# own flow folder. The functional ECO then starts from the routed release
# database, and the flow's final report, GDS and views follow as for the
# release.
ECO_FLOW ?= $(CURDIR)/build/eco/flow
ECO1_RELEASE_PART = $(BUILD)/tone_partition/results
ECO1_PART = $(ECO_FLOW)/tone_partition/results
eco_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(ECO_FLOW)/$(1) \
  RESULTS_DIR=$(ECO_FLOW)/$(1)/results \
  LOG_DIR=$(ECO_FLOW)/$(1)/logs \
  REPORTS_DIR=$(ECO_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(ECO_FLOW)/$(1)/objects \
  NUM_CORES=$(NUM_CORES)
eco_orfs_script = $(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(2))_$(3)

# The registers whose next state the change reaches, from the RTL: the write
# permissions of stages 2 to 17, both bank write enables and STATUS.seq_error.
ECO_CHANGED = u_pipe_control.write_ok* u_pipe_control.error_write u_pipe_control.coef_write \
  u_regs.seq_error
ECO_PADDING ?= 1
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco1-synth-part eco1-part eco1-views-part
eco1-synth-part: eco-src
	mkdir -p $(ECO1_PART)
	$(call eco_orfs,tone_partition) synth \
	  VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/lib/*.sv)) $(sort $(wildcard $(CURDIR)/$(ECO_SRC)/rtl/part/*.sv))"

eco1-part: eco1-synth-part
	cp $(ECO1_RELEASE_PART)/6_final.odb $(ECO1_PART)/6_0_release.odb
	cp $(ECO1_RELEASE_PART)/6_final.sdc $(ECO1_PART)/6_0_release.sdc
	cp $(ECO1_RELEASE_PART)/6_1_fill.sdc $(ECO1_PART)/6_1_fill.sdc
	cp $(ECO1_RELEASE_PART)/6_final.sdc $(ECO1_PART)/6_final.sdc
	cp $(ECO1_RELEASE_PART)/scan_chains.txt $(ECO1_PART)/scan_chains.txt
	$(call eco_orfs_script,tone_partition,eco/functional_eco,6_1_fill) \
	  ECO_PREFIX=eco1_ ECO_PATCH_SCRIPT=$(CURDIR)/flow/scripts/eco/functional_patch.py \
	  ECO_RELEASE_SYNTHESIS=$(ECO1_RELEASE_PART)/1_2_yosys.v ECO_LIBERTY="$(ECO_LIBERTY)" \
	  ECO_CHANGED="$(ECO_CHANGED)" ECO_IGNORE_PORTS="scan_out*" ECO_PADDING=$(ECO_PADDING)
	$(call eco_orfs,tone_partition) do-6_report do-gds

eco1-views-part:
	for corner in slow fast typ; do \
	  $(call eco_orfs_script,tone_partition,write_views,$$corner) CORNERS=$$corner || exit 1; \
	done
	mkdir -p $(ECO_FLOW)/tone_partition/views
	cp $(ECO1_PART)/views/* $(ECO_FLOW)/tone_partition/views/

# TOP
# The top's layout stays as released. Its GDS is merged again with the ECO'd
# partition's, and it is timed with the partition's new views.
ECO1_RELEASE_TOP = $(BUILD)/symbol_aligner/results
ECO1_TOP = $(ECO_FLOW)/symbol_aligner/results
ECO1_TOP_FILES = 1_2_yosys.v 6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_final.v 6_1_fill.sdc \
  scan_chains.txt

.PHONY: eco1-top
eco1-top:
	mkdir -p $(ECO1_TOP) $(ECO_FLOW)/symbol_aligner/logs $(ECO_FLOW)/symbol_aligner/reports
	for file in $(ECO1_TOP_FILES); do cp $(ECO1_RELEASE_TOP)/$$file $(ECO1_TOP)/ || exit 1; done
	$(call eco_orfs,symbol_aligner) do-gds \
	  PARTITION_VIEWS=$(ECO_FLOW)/tone_partition/views BLOCK_GDS=$(ECO1_PART)/6_final.gds

# SIGN-OFF OF THE ECO
.PHONY: eco1 signoff-part-eco signoff-top-eco early-eco
eco1: eco1-part eco1-views-part eco1-top

signoff-part-eco:
	signoff run signoff/tone_partition_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tone_partition_eco

signoff-top-eco:
	signoff run signoff/symbol_aligner_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner_eco

# CI checks the patched RTL's constraints on its synthesised netlist, since
# the ECO's database needs the routed release.
early-eco: eco1-synth-part
	signoff run signoff/tone_partition_eco.toml -j $(SIGNOFF_JOBS) --early $(ECO1_PART)/1_2_yosys.v

# The ECO'd partition with its new cells in red.
.PHONY: eco1-image
eco1-image:
	$(call eco_orfs_script,tone_partition,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(ECO_FLOW)/tone_partition_eco1.png IMAGE_MARK="eco1_*"
	cp $(ECO_FLOW)/tone_partition_eco1.png doc/images/
