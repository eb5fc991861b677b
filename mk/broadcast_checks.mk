# RELEASE 2.1 CHECKS
# The project's own checks on the block with the top's ECO, read from the
# release 2.1 flow folder, where the partition is release 2.0's. The IR drop
# takes the partition's workload activity from release 2.0's sign-off run and
# the top's from release 2.1's, so both runs come first.

BROADCAST_CHECKS ?= build/broadcast/checks
BROADCAST_SIGNOFF_PART ?= build/signoff/tone_partition_power
BROADCAST_SIGNOFF_TOP ?= build/signoff/symbol_aligner_broadcast
BROADCAST_RTL ?= $(BROADCAST_SRC)/rtl

broadcast_settings = SPARE_FLOW=$(BROADCAST_FLOW) SPARE_DESIGNED_LEVELS=tone_partition \
  BROADCAST_CHECKS=$(BROADCAST_CHECKS) \
  SCAN_FLOW=$(BROADCAST_FLOW) SCAN_OUT=$(BROADCAST_CHECKS)/scan_shift \
  TIMING_FLOW=$(BROADCAST_FLOW) TIMING_OUT=$(BROADCAST_CHECKS)/timing TIMING_CONFIGS=tone_partition_power \
  OFFSET_JUDGE=limits \
  IR_FLOW=$(BROADCAST_FLOW) IR_OUT=$(BROADCAST_CHECKS)/ir_drop \
  IR_SIGNOFF_PART=$(BROADCAST_SIGNOFF_PART) IR_SIGNOFF_TOP=$(BROADCAST_SIGNOFF_TOP) \
  FLOORPLAN_FLOW=$(BROADCAST_FLOW)

broadcast_steps = bench-lines6 scan-shift-top flat-timing clock-skew offset-table offset-closing hold-area \
  broadcast-activity ir-drop-part ir-drop-top broadcast-fourstate floorplan-final-top spare-field-part spare-field-top \
  spare-field-top-band

.PHONY: broadcast-checks broadcast-activity broadcast-fourstate

# Without the activity file the IR drop falls back to its default activity
# and still passes, so a missing file fails here instead.
broadcast-activity:
	@status=0; \
	for folder in $(BROADCAST_SIGNOFF_PART) $(BROADCAST_SIGNOFF_TOP); do \
	  if [ ! -f $$folder/activity/activity.tcl ]; then \
	    echo "IR FAIL: no workload activity in $$folder, run its sign-off first"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

broadcast-fourstate: broadcast-src
	FOURSTATE_DEFINES=-DCOEF_UPDATED FOURSTATE_WORK=$(BROADCAST_CHECKS)/fourstate bash tests/fourstate/run.sh $(BROADCAST_RTL)

broadcast-checks:
	@status=0; \
	for step in $(broadcast_steps); do \
	  $(MAKE) --no-print-directory $$step $(broadcast_settings) || status=1; \
	done; \
	exit $$status
