# SIGN-OFF
# Both levels from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks. The ECO of release 1.1 follows on the
# routed release, with its own sign-off and checks, and then release 1.2's
# spare field on release 1.1, with its sign-off and checks. Every step runs
# even when an earlier one failed, and the target fails if any of them did.

SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-part signoff-top floorplan-final floorplan-final-part floorplan-final-top
.PHONY: faults-layout offset-doc

signoff-part:
	signoff run signoff/tone_partition.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tone_partition

signoff-top:
	signoff run signoff/symbol_aligner.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner

FLOORPLAN_FLOW ?= build/flow
floorplan_final = DESIGN=$(1) ODB=$(FLOORPLAN_FLOW)/$(1)/results/6_final.odb \
  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

floorplan-final:
	$(call floorplan_final,tone_partition)
	$(call floorplan_final,symbol_aligner)

floorplan-final-part:
	$(call floorplan_final,tone_partition)

floorplan-final-top:
	$(call floorplan_final,symbol_aligner)

faults-layout:
	sh tests/faults/layout.sh

# The offset table in doc/ is this target's output.
offset-doc: offset-table
	cp $(TIMING_OUT)/offset_table.rst doc/offset_table.rst

signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-top || status=1; \
	for step in signoff-part signoff-top scan-shift timing-checks ir-checks fourstate \
	  floorplan-final faults-layout eco1 signoff-part-eco signoff-top-eco eco-checks \
	  spare signoff-part-spare signoff-top-spare spare-checks; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status
