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

# SHORT-GAP PROOF
# From reset, write_ok[16] is never high with a tag other than the current
# symbol's, so the tag compare in write_tail changes no reachable state.
ECO_PROOF = build/eco/proof
ECO_PROOF_SBY = tests/eco_proof/write_tail.sby

.PHONY: eco-proof eco-proof-fault

eco-proof: eco-src
	mkdir -p $(ECO_PROOF)
	ECO_PROOF_RTL=$(CURDIR)/$(ECO_SRC)/rtl sby -f -j 2 --prefix $(ECO_PROOF)/write_tail $(ECO_PROOF_SBY) \
	  prove induction cover

# Release 1.0 breaks the property only after a full symbol of 32,768 tones.
# That trace is too deep for a bounded search, and pdr found none in 30
# minutes, so the fault run checks two things instead. Induction must fail on
# that RTL, and a replay of one symbol and a gap of 5 must fail the assertion.
ECO_PROOF_RELEASE = $(ECO_PROOF)/release
eco-proof-fault: eco-src
	rm -rf $(ECO_PROOF_RELEASE)
	mkdir -p $(ECO_PROOF_RELEASE)
	cp -r $(ECO_SRC)/rtl $(ECO_PROOF_RELEASE)/
	patch -d $(ECO_PROOF_RELEASE) -p4 -s < tests/faults/eco_release_rtl.patch
	! ECO_PROOF_RTL=$(CURDIR)/$(ECO_PROOF_RELEASE)/rtl sby -f --prefix $(ECO_PROOF_RELEASE)/write_tail $(ECO_PROOF_SBY) \
	  release
	grep 'Assert failed in write_tail_proof' $(ECO_PROOF_RELEASE)/write_tail_release/logfile.txt
	! yosys -q -l $(ECO_PROOF_RELEASE)/replay.log -p "read_slang -D ECO_RELEASE_RTL --top write_tail_replay \
	  $(ECO_PROOF_RELEASE)/rtl/part/part_input.sv $(ECO_PROOF_RELEASE)/rtl/part/pipe_control.sv \
	  tests/eco_proof/write_tail_proof.sv tests/eco_proof/write_tail_replay.sv; \
	  prep -top write_tail_replay; chformal -lower; sim -clock clk -n 32900 -zinit -assert"
	grep 'Assertion .* failed' $(ECO_PROOF_RELEASE)/replay.log
