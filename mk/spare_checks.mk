# RELEASE 1.2 CHECKS
# The project's own checks on the block with its spare field, read from the
# spare stage's results. Every step runs even when an earlier one failed, and
# the target fails if any of them did. The IR drop takes each level's
# workload activity from that level's release 1.2 sign-off run, so both
# sign-off runs come first. The RTL is release 1.1's.

SPARE_FLOW ?= $(CURDIR)/build/spare/flow
SPARE_CHECKS ?= build/spare/checks
SPARE_SIGNOFF_PART ?= build/signoff/tone_partition_spare
SPARE_SIGNOFF_TOP ?= build/signoff/symbol_aligner_spare
SPARE_RTL ?= $(ECO_SRC)/rtl

spare_settings = SPARE_FLOW=$(SPARE_FLOW) SPARE_CHECKS=$(SPARE_CHECKS) \
  SCAN_FLOW=$(SPARE_FLOW) SCAN_OUT=$(SPARE_CHECKS)/scan_shift \
  TIMING_FLOW=$(SPARE_FLOW) TIMING_OUT=$(SPARE_CHECKS)/timing \
  IR_FLOW=$(SPARE_FLOW) IR_OUT=$(SPARE_CHECKS)/ir_drop \
  IR_SIGNOFF_PART=$(SPARE_SIGNOFF_PART) IR_SIGNOFF_TOP=$(SPARE_SIGNOFF_TOP) \
  FLOORPLAN_FLOW=$(SPARE_FLOW)

spare_steps = scan-shift-part scan-shift-top flat-timing clock-skew offset-table hold-area \
  spare-activity ir-drop-part ir-drop-top spare-fourstate floorplan-final-part floorplan-final-top \
  spare-field-part spare-field-top spare-field-top-band spare-field-fault spare-scan-faults

.PHONY: spare-checks spare-activity spare-fourstate spare-scan-faults

# Without the activity file the IR drop falls back to its default activity
# and still passes, so a missing file fails here instead.
spare-activity:
	@status=0; \
	for folder in $(SPARE_SIGNOFF_PART) $(SPARE_SIGNOFF_TOP); do \
	  if [ ! -f $$folder/activity/activity.tcl ]; then \
	    echo "IR FAIL: no workload activity in $$folder, run its release 1.2 sign-off first"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

spare-fourstate: eco-src
	FOURSTATE_WORK=$(SPARE_CHECKS)/fourstate bash tests/fourstate/run.sh $(SPARE_RTL)

# SCAN CHECK FAULTS
# A used spare flip-flop and a functional one, each left off the chains in a
# copy of the routed partition.
spare-scan-faults:
	FAULTS_WORK=$(SPARE_CHECKS)/spare_scan sh tests/faults/spare_scan.sh $(SPARE_FLOW)/tone_partition/results/6_final.odb

spare-checks:
	@status=0; \
	for step in $(spare_steps); do \
	  $(MAKE) --no-print-directory $$step $(spare_settings) || status=1; \
	done; \
	exit $$status
