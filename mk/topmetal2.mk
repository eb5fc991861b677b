# TOPMETAL2 RULES
# The kit's TopMetal2 table, with its recommended rule TM2.bR (5 um beside a
# line wider than 5 um over a run of more than 50 um), on each release's top.
# Sign-off's drc run does not report that rule. Every marker fails.

TOPMETAL2_OUT ?= build/checks/topmetal2

.PHONY: topmetal2-top topmetal2-top-eco topmetal2-top-spare topmetal2-top-metal
.PHONY: topmetal2-top-power topmetal2-top-broadcast topmetal2-top-antenna topmetal2-tops topmetal2-fault

topmetal2_top = bash scripts/topmetal2/topmetal2_rules.sh $(1)/symbol_aligner/results/6_final.gds \
  symbol_aligner $(2)

topmetal2-top:
	$(call topmetal2_top,build/flow,$(TOPMETAL2_OUT))

topmetal2-top-eco:
	$(call topmetal2_top,build/eco/flow,build/eco/checks/topmetal2)

topmetal2-top-spare:
	$(call topmetal2_top,build/spare/flow,build/spare/checks/topmetal2)

topmetal2-top-metal:
	$(call topmetal2_top,build/metal/flow,build/metal/checks/topmetal2)

topmetal2-top-power:
	$(call topmetal2_top,build/power/flow,build/power/checks/topmetal2)

topmetal2-top-broadcast:
	$(call topmetal2_top,build/broadcast/flow,build/broadcast/checks/topmetal2)

topmetal2-top-antenna:
	$(call topmetal2_top,build/antenna/flow,build/antenna/checks/topmetal2)

# Every release's top, in the lane of release 2.2, whose top is built last.
topmetal2_tops = topmetal2-top topmetal2-top-eco topmetal2-top-spare topmetal2-top-metal \
  topmetal2-top-power topmetal2-top-broadcast topmetal2-top-antenna

topmetal2-tops:
	@failed=; \
	for target in $(topmetal2_tops); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory -s $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "topmetal2 FAIL:$$failed"; exit 1; fi; \
	echo "topmetal2 PASS on every top"

# A 2 um line 3 um beside a strap of release 1.0's top must fail.
topmetal2-fault:
	TOPMETAL2_GDS=build/flow/symbol_aligner/results/6_final.gds TOPMETAL2_WORK=$(TOPMETAL2_OUT)_fault \
	  sh tests/faults/topmetal2.sh
