# SCAN SHIFT SIMULATION
# Each level's final netlist, with the chain list that stitching wrote beside
# it. The top reads the partition's final netlist for its four instances.

SCAN_FLOW ?= build/flow
SCAN_OUT ?= build/scan_shift
scan_shift = python3 scripts/scan_shift/scan_shift.py $(1) --flow $(SCAN_FLOW) --work $(SCAN_OUT)/$(1)

.PHONY: scan-shift scan-shift-part scan-shift-top

scan-shift: scan-shift-part scan-shift-top

scan-shift-part:
	$(call scan_shift,tone_partition)

scan-shift-top:
	$(call scan_shift,symbol_aligner)
