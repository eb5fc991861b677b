# SPARE FIELD
# The release 1.2 spare islands of each level against the plan's budget,
# tie-off, distances and free loads, one step a level. The top band's
# distance, which release 1.2 missed and signoff/pending lists, is judged in
# a step of its own, so that every other failure at the top fails the
# verdict.

SPARE_FLOW ?= $(CURDIR)/build/spare/flow

.PHONY: spare-field spare-field-part spare-field-top spare-field-top-band spare-field-fault

spare-field-part:
	sh scripts/spares/check_spares.sh --level tone_partition --flow $(SPARE_FLOW)

spare-field-top:
	sh scripts/spares/check_spares.sh --level symbol_aligner --flow $(SPARE_FLOW) --top-band apart

spare-field-top-band:
	sh scripts/spares/check_spares.sh --level symbol_aligner --flow $(SPARE_FLOW) --top-band only

# All three steps, each run even when an earlier one failed.
spare-field:
	@status=0; \
	for step in spare-field-part spare-field-top spare-field-top-band; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# A partition copy without one outer island must fail on distance, and a
# top copy without one island of the port-buffer and repeater groups must
# fail the top's own step.
spare-field-fault:
	SPARE_FLOW=$(SPARE_FLOW) sh tests/faults/spare_field.sh
