# ANTENNAS ACROSS LEVELS
# The stricter antenna deck on a top's GDS with the partitions and SRAMs in
# it. Sign-off reads a partition as a black box, and the router's cumulative
# ratio leaves out the metal inside an SRAM (its pins' partial metal area),
# so a net into a gate inside either can pass both. The step antenna-strict
# fails on any net that breaks a rule, antenna-strict-new only on a net that
# is not in ANTENNA_LISTED (a gate polygon's cell and first point, as the
# report gives them).

ANTENNA_FLOW ?= build/broadcast/flow
ANTENNA_GDS ?= $(ANTENNA_FLOW)/symbol_aligner/results/6_final.gds
ANTENNA_OUT ?= build/broadcast/checks/antenna
ANTENNA_LISTED = symbol_aligner@1545.835,3399.47 symbol_aligner@1545.835,3401.07 \
  tone_partition@18.295,680.31 tone_partition@18.295,681.91

.PHONY: antenna-strict antenna-strict-new antenna-strict-fault

antenna-strict:
	bash scripts/antenna/strict_antenna.sh $(ANTENNA_GDS) symbol_aligner $(ANTENNA_OUT)

antenna-strict-new:
	python3 scripts/antenna/antenna_report.py $(ANTENNA_OUT)/antenna.lyrdb --unlisted \
	  --listed $(ANTENNA_LISTED)

# The top's antenna diodes taken out of a copy of its GDS must give nets that
# are not listed.
antenna-strict-fault:
	ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_WORK=$(ANTENNA_OUT)_fault ANTENNA_LISTED="$(ANTENNA_LISTED)" \
	  sh tests/faults/antenna_diodes.sh
