# RELEASE 1.3 CHECKS
# The project's own checks on the block with its first metal-only fix, read
# from the metal stage's results. Every step runs even when an earlier one
# failed, and the target fails if any of them did. The IR drop takes each
# level's workload activity from that level's release 1.3 sign-off run, so
# both sign-off runs come first. The RTL is release 1.3's, and the chain
# lengths are those of the stage's own chain lists.

METAL_CHECKS ?= build/metal/checks
METAL_SIGNOFF_PART ?= build/signoff/tone_partition_metal
METAL_SIGNOFF_TOP ?= build/signoff/symbol_aligner_metal
METAL_RTL ?= $(METAL_SRC)/rtl

metal_settings = SPARE_FLOW=$(METAL_FLOW) METAL_CHECKS=$(METAL_CHECKS) \
  SCAN_FLOW=$(METAL_FLOW) SCAN_OUT=$(METAL_CHECKS)/scan_shift \
  TIMING_FLOW=$(METAL_FLOW) TIMING_OUT=$(METAL_CHECKS)/timing \
  IR_FLOW=$(METAL_FLOW) IR_OUT=$(METAL_CHECKS)/ir_drop \
  IR_SIGNOFF_PART=$(METAL_SIGNOFF_PART) IR_SIGNOFF_TOP=$(METAL_SIGNOFF_TOP) \
  FLOORPLAN_FLOW=$(METAL_FLOW)

metal_steps = scan-shift-part scan-shift-top flat-timing clock-skew offset-table hold-area \
  metal-activity ir-drop-part ir-drop-top metal-fourstate metal-fourstate-fault \
  floorplan-final-part floorplan-final-top spare-field-part spare-field-top spare-field-top-band \
  metal-spare-fault

.PHONY: metal-checks metal-activity metal-fourstate metal-fourstate-fault metal-spare-fault

# Without the activity file the IR drop falls back to its default activity
# and still passes, so a missing file fails here instead.
metal-activity:
	@status=0; \
	for folder in $(METAL_SIGNOFF_PART) $(METAL_SIGNOFF_TOP); do \
	  if [ ! -f $$folder/activity/activity.tcl ]; then \
	    echo "IR FAIL: no workload activity in $$folder, run its release 1.3 sign-off first"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The define adds the STATUS reads of every partition and requires
# coef_updated set after each reset.
metal-fourstate: metal-src
	FOURSTATE_DEFINES=-DCOEF_UPDATED FOURSTATE_WORK=$(METAL_CHECKS)/fourstate bash tests/fourstate/run.sh $(METAL_RTL)

metal-fourstate-fault: metal-src
	FAULTS_WORK=$(METAL_CHECKS)/fourstate_fault sh tests/faults/fourstate_flag.sh $(METAL_RTL)

# A copy of the partition with one more spare input cut from its tie net.
metal-spare-fault:
	SPARE_FLOW=$(METAL_FLOW) SPARE_FAULT_WORK=$(METAL_CHECKS)/faults_spare_used sh tests/faults/spare_used.sh

metal-checks:
	@status=0; \
	for step in $(metal_steps); do \
	  $(MAKE) --no-print-directory $$step $(metal_settings) || status=1; \
	done; \
	exit $$status
