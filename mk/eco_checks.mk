# ECO 1 CHECKS
# The project's own checks on the ECO'd block, read from the ECO stage's
# results in place of the release's. Every step runs even when an earlier one
# failed, and the target fails if any of them did. The IR drop takes each
# level's workload activity from that level's ECO sign-off run, so both
# sign-off runs come first.

ECO_FLOW ?= build/eco/flow
ECO_CHECKS ?= build/eco/checks
ECO_SIGNOFF_PART ?= build/signoff/tone_partition_eco
ECO_SIGNOFF_TOP ?= build/signoff/symbol_aligner_eco
ECO_RTL ?= $(ECO_SRC)/rtl

eco_settings = SCAN_FLOW=$(ECO_FLOW) SCAN_OUT=$(ECO_CHECKS)/scan_shift \
  TIMING_FLOW=$(ECO_FLOW) TIMING_OUT=$(ECO_CHECKS)/timing \
  IR_FLOW=$(ECO_FLOW) IR_OUT=$(ECO_CHECKS)/ir_drop \
  IR_SIGNOFF_PART=$(ECO_SIGNOFF_PART) IR_SIGNOFF_TOP=$(ECO_SIGNOFF_TOP) \
  FLOORPLAN_FLOW=$(ECO_FLOW)

eco_steps = scan-shift-part scan-shift-top flat-timing clock-skew offset-table hold-area \
  eco-activity ir-drop-part ir-drop-top eco-fourstate floorplan-final-part floorplan-final-top

.PHONY: eco-checks eco-activity eco-fourstate

# Without the activity file the IR drop falls back to its default activity
# and still passes, so a missing file fails here instead.
eco-activity:
	@status=0; \
	for folder in $(ECO_SIGNOFF_PART) $(ECO_SIGNOFF_TOP); do \
	  if [ ! -f $$folder/activity/activity.tcl ]; then \
	    echo "IR FAIL: no workload activity in $$folder, run its ECO sign-off first"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

eco-fourstate:
	FOURSTATE_WORK=$(ECO_CHECKS)/fourstate bash tests/fourstate/run.sh $(ECO_RTL)

eco-checks:
	@status=0; \
	for step in $(eco_steps); do \
	  $(MAKE) --no-print-directory $$step $(eco_settings) || status=1; \
	done; \
	exit $$status
