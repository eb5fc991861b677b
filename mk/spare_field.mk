# SPARE FIELD
# The release 1.2 spare islands of each level against the plan's budget,
# tie-off, distances and free loads. Both levels run even when the first
# fails.

SPARE_FLOW ?= $(CURDIR)/build/spare/flow
SPARE_LEVELS ?= tone_partition symbol_aligner

.PHONY: spare-field spare-field-fault

spare-field:
	@status=0; \
	for level in $(SPARE_LEVELS); do \
	  sh scripts/spares/check_spares.sh --level $$level --flow $(SPARE_FLOW) || status=1; \
	done; \
	exit $$status

# A partition copy without one outer island must fail on distance.
spare-field-fault:
	SPARE_FLOW=$(SPARE_FLOW) sh tests/faults/spare_field.sh
