# HAND-OFF
# GDS, abstract, timing models, netlist, parasitics and constraints of both
# levels, from their routed databases, with a manifest beside them. The
# read-back reads every view and times each level and mode at every corner
# from the views alone.

HANDOFF_FLOW ?= build/flow
HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 4
handoff = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_FLOW) --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

.PHONY: handoff handoff-check

handoff:
	$(handoff) build

handoff-check:
	$(handoff) check
