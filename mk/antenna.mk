# ANTENNAS ACROSS LEVELS
# The stricter antenna deck on a top's GDS with the partitions and SRAMs in
# it. Sign-off reads a partition as a black box, and the router's cumulative
# ratio leaves out the metal inside an SRAM (its pins' partial metal area),
# so a net into a gate inside either can pass both. The kit's limit without
# a diode is 200; a net that breaks only that rule, by a ratio of at most
# ANTENNA_STAND, stands, as the sign-off tool's notes on closing for IHP
# allow under this deck. Any other net fails.

ANTENNA_FLOW ?= build/antenna/flow
ANTENNA_GDS ?= $(ANTENNA_FLOW)/symbol_aligner/results/6_final.gds
ANTENNA_OUT ?= build/antenna/checks/antenna
ANTENNA_STAND = 220

.PHONY: antenna-strict antenna-strict-fault antenna-strict-r21

antenna-strict:
	bash scripts/antenna/strict_antenna.sh $(ANTENNA_GDS) symbol_aligner $(ANTENNA_OUT) --stand $(ANTENNA_STAND)

# The top's antenna diodes taken out of a copy of its GDS must give a net
# that fails.
antenna-strict-fault:
	ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_WORK=$(ANTENNA_OUT)_fault ANTENNA_STAND=$(ANTENNA_STAND) \
	  sh tests/faults/antenna_diodes.sh

# Release 2.1's top, which release 2.2 repairs.
antenna-strict-r21:
	$(MAKE) --no-print-directory antenna-strict ANTENNA_FLOW=build/broadcast/flow \
	  ANTENNA_OUT=build/broadcast/checks/antenna
