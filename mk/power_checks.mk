# RELEASE 2.0 CHECKS
# The project's own checks on the block with its new partition layout, read
# from the release 2.0 flow's results. Every step runs even when an earlier
# one failed, and the target fails if any of them did. The IR drop takes each
# level's workload activity from that level's release 2.0 sign-off run, so
# both sign-off runs come first. The RTL is release 2.0's, with the gated
# register groups, and the partition's spare field is held to the plan as a
# field placed before the logic. The top keeps release 1.3's field.

POWER_CHECK_FLOW ?= $(POWER_FLOW)
POWER_CHECKS ?= build/power/checks
POWER_SIGNOFF_PART ?= build/signoff/tone_partition_power
POWER_SIGNOFF_TOP ?= build/signoff/symbol_aligner_power
POWER_RTL ?= $(POWER_SRC)/rtl

power_settings = SPARE_FLOW=$(POWER_CHECK_FLOW) SPARE_DESIGNED_LEVELS=tone_partition \
  POWER_CHECKS=$(POWER_CHECKS) \
  SCAN_FLOW=$(POWER_CHECK_FLOW) SCAN_OUT=$(POWER_CHECKS)/scan_shift \
  TIMING_FLOW=$(POWER_CHECK_FLOW) TIMING_OUT=$(POWER_CHECKS)/timing TIMING_CONFIGS=tone_partition_power \
  OFFSET_JUDGE=limits \
  IR_FLOW=$(POWER_CHECK_FLOW) IR_OUT=$(POWER_CHECKS)/ir_drop \
  IR_SIGNOFF_PART=$(POWER_SIGNOFF_PART) IR_SIGNOFF_TOP=$(POWER_SIGNOFF_TOP) \
  FLOORPLAN_FLOW=$(POWER_CHECK_FLOW)

power_steps = scan-shift-part scan-shift-top flat-timing clock-skew offset-table offset-closing hold-area \
  power-activity ir-drop-part ir-drop-top power-fourstate power-fourstate-fault \
  floorplan-final-part floorplan-final-top spare-field-part spare-field-top spare-field-top-band \
  power-spare-fault power-offset-fault

.PHONY: power-checks power-activity power-fourstate power-fourstate-fault power-spare-fault power-offset-fault
.PHONY: power-offset-doc

# Without the activity file the IR drop falls back to its default activity
# and still passes, so a missing file fails here instead.
power-activity:
	@status=0; \
	for folder in $(POWER_SIGNOFF_PART) $(POWER_SIGNOFF_TOP); do \
	  if [ ! -f $$folder/activity/activity.tcl ]; then \
	    echo "IR FAIL: no workload activity in $$folder, run its release 2.0 sign-off first"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Release 2.0 keeps release 1.3's STATUS.coef_updated, so the STATUS reads
# of every partition stay in the run.
power-fourstate: power-src
	FOURSTATE_DEFINES=-DCOEF_UPDATED FOURSTATE_WORK=$(POWER_CHECKS)/fourstate bash tests/fourstate/run.sh $(POWER_RTL)

# Release 1.3's flag without its reset, and a held correction that never
# loads, each on a copy of the RTL.
power-fourstate-fault: power-src
	@status=0; \
	FAULTS_WORK=$(POWER_CHECKS)/fourstate_flag_fault sh tests/faults/fourstate_flag.sh $(POWER_RTL) || status=1; \
	FAULTS_WORK=$(POWER_CHECKS)/fourstate_held_fault sh tests/faults/fourstate_power.sh $(POWER_RTL) || status=1; \
	exit $$status

# A copy of the partition with the free loads near one island filled.
power-spare-fault:
	SPARE_FLOW=$(POWER_CHECK_FLOW) SPARE_FAULT_WORK=$(POWER_CHECKS)/faults_spare_load sh tests/faults/spare_free_load.sh

# A copy of the partition with one delay_c0 leaf clocked past the offset
# limit.
power-offset-fault:
	FAULTS_FLOW=$(POWER_CHECK_FLOW) FAULTS_WORK=$(POWER_CHECKS)/faults_offset sh tests/faults/offset_leaves.sh

# The release 2.0 offset table in doc/. The table is written whenever every
# figure was measured, also when an offset fails, so that the doc lists the
# miss. The target then fails with the check.
power-offset-doc:
	@status=0; \
	$(MAKE) --no-print-directory offset-table $(power_settings) || status=1; \
	if [ -f $(POWER_CHECKS)/timing/offset_table.rst ]; then \
	  sed -e '1s/$$/ of release 2.0/' -e '2s/$$/===============/' \
	    $(POWER_CHECKS)/timing/offset_table.rst > doc/offset_table_power.rst; \
	else \
	  echo "no offset table in $(POWER_CHECKS)/timing, doc/offset_table_power.rst left as it was"; \
	  status=1; \
	fi; \
	exit $$status

power-checks:
	@status=0; \
	for step in $(power_steps); do \
	  $(MAKE) --no-print-directory $$step $(power_settings) || status=1; \
	done; \
	exit $$status
