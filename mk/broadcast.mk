# RELEASE 2.1: BROADCAST WRITES AND LINES
# The partition is release 2.0's. The top's change, the ring's broadcast
# writes sent as one answered partition write each, is a functional ECO on
# release 2.0's routed top, which is release 1.3's, as release 1.1's was on
# the partition. Passing LINES to the partitions changes nothing at the
# default of 8.

BROADCAST_FLOW ?= $(CURDIR)/build/broadcast/flow
BROADCAST_TOP = $(BROADCAST_FLOW)/symbol_aligner/results
broadcast_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BROADCAST_FLOW)/$(1) \
  RESULTS_DIR=$(BROADCAST_FLOW)/$(1)/results \
  LOG_DIR=$(BROADCAST_FLOW)/$(1)/logs \
  REPORTS_DIR=$(BROADCAST_FLOW)/$(1)/reports \
  OBJECTS_DIR=$(BROADCAST_FLOW)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) $(power_top_views)
broadcast_orfs_script = $(call broadcast_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl \
  RUN_LOG_NAME_STEM=$(subst /,_,$(2))_$(3)

# The registers whose next state the change reaches, from the RTL.
BROADCAST_CHANGED = u_reg_bridge.state[[]* u_reg_bridge.chain_request u_reg_bridge.acknowledge \
  u_reg_bridge.access_address*
BROADCAST_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(POWER_FLOW)/tone_partition/views/tone_partition_slow.lib
# Each changed register gets a copy of its new cone, which reuses release
# nets of equal structure only. Patching shared release nets where random
# values showed it right was wrong in rare states, such as a WINDOW write at
# decode, which sign-off's equivalence check found (runs b2 and b3). The
# patch's own check then simulates 1,024 words of random values.
BROADCAST_WORDS = 1024
# The copied cones come from synthesis at the smallest drive and missed setup
# by up to 0.19 ns at sign-off (run b5), so once they are routed they are
# upsized on the routed parasitics, to this setup margin.
BROADCAST_SIZEUP_MARGIN = 0.1
# The ECO reroutes the tone table's address nets, and the router's
# cumulative ratio at an SRAM pin leaves out the SRAM's own metal behind the
# pin. The pins whose nets then break the kit's limit of 200 in the GDS,
# judged by the stricter antenna deck (make antenna-strict-r21), get an
# antenna diode beside them and are routed again, as the ECO's last stage.
BROADCAST_ANTENNA_PINS = u_tone_table.u_table.u_macro/A_ADDR[5]
BROADCAST_TOP_FILES = 6_final.sdc 6_1_fill.sdc scan_chains.txt spare_islands.csv spare_cells.csv spare_loads.csv

.PHONY: broadcast broadcast-synth-top broadcast-top

broadcast: broadcast-top

broadcast-synth-top: broadcast-src
	mkdir -p $(BROADCAST_TOP)
	$(call broadcast_orfs,symbol_aligner) synth \
	  VERILOG_FILES="$(foreach folder,lib part top,$(sort $(wildcard $(CURDIR)/$(BROADCAST_SRC)/rtl/$(folder)/*.sv)))"

# The flow folder links release 2.0's partition, so that the checks find
# both levels in one place.
broadcast-top: broadcast-synth-top
	rm -rf $(BROADCAST_TOP)/6_* $(BROADCAST_FLOW)/symbol_aligner/logs/6_* $(BROADCAST_FLOW)/symbol_aligner/reports/6_*
	ln -sfn $(POWER_FLOW)/tone_partition $(BROADCAST_FLOW)/tone_partition
	for file in $(BROADCAST_TOP_FILES); do cp $(POWER_TOP)/$$file $(BROADCAST_TOP)/ || exit 1; done
	cp $(POWER_TOP)/6_final.odb $(BROADCAST_TOP)/6_0_release.odb
	cp $(POWER_TOP)/6_final.sdc $(BROADCAST_TOP)/6_0_release.sdc
	$(call broadcast_orfs_script,symbol_aligner,eco/functional_eco,6_1_fill) \
	  ECO_PREFIX=eco21_ ECO_PATCH_SCRIPT=$(CURDIR)/flow/scripts/eco/functional_patch.py \
	  ECO_RELEASE_SYNTHESIS=$(POWER_TOP)/1_2_yosys.v ECO_LIBERTY="$(BROADCAST_LIBERTY)" \
	  ECO_CHANGED="$(BROADCAST_CHANGED)" ECO_IGNORE_PORTS="scan_out*" ECO_PADDING=$(ECO_PADDING) \
	  ECO_PATCH_OPTIONS="--no-rectify --reuse structure --words $(BROADCAST_WORDS)" ECO_FILL_FOR_DIODES=1
	$(call broadcast_orfs,symbol_aligner) do-6_report
	$(call broadcast_orfs_script,symbol_aligner,eco/eco_sizeup,6_1_fill) ECO_PREFIX=eco21_ \
	  ECO_SIZEUP_MARGIN=$(BROADCAST_SIZEUP_MARGIN)
	test -f $(BROADCAST_TOP)/6_1_eco.odb
	$(call broadcast_orfs_script,symbol_aligner,eco/antenna_eco,6_1_eco) ECO_START=6_1_eco \
	  ECO_START_SDC=6_1_fill ECO_RESULT=6_1_eco_antenna ECO_LISTS=6_1_eco_antenna \
	  ECO_PREFIX=eco21_antenna_ ECO_ANTENNA_PINS="$(BROADCAST_ANTENNA_PINS)"
	cp $(BROADCAST_TOP)/6_1_eco_antenna.odb $(BROADCAST_TOP)/6_1_fill.odb
	$(call broadcast_orfs,symbol_aligner) do-6_report do-gds

# SIGN-OFF OF RELEASE 2.1
.PHONY: signoff-top-broadcast

signoff-top-broadcast:
	signoff run signoff/symbol_aligner_broadcast.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner_broadcast

# The top with the ECO's cells in red.
.PHONY: broadcast-image
broadcast-image:
	$(call broadcast_orfs_script,symbol_aligner,layout_image,6_final) IMAGE_STAGE=6_final \
	  IMAGE_FILE=$(BROADCAST_FLOW)/symbol_aligner_broadcast.png IMAGE_MARK="eco21_*"
	cp $(BROADCAST_FLOW)/symbol_aligner_broadcast.png doc/images/
