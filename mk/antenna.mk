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
.PHONY: antenna-strict-part antenna-strict-part-eco antenna-strict-part-spare antenna-strict-part-metal

antenna-strict:
	bash scripts/antenna/strict_antenna.sh $(ANTENNA_GDS) symbol_aligner $(ANTENNA_OUT) --stand $(ANTENNA_STAND)

# The top's antenna diodes taken out of a copy of its GDS must give a net
# that fails.
antenna-strict-fault:
	ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_WORK=$(ANTENNA_OUT)_fault ANTENNA_STAND=$(ANTENNA_STAND) \
	  sh tests/faults/antenna_diodes.sh

# Release 2.1's top.
antenna-strict-r21:
	$(MAKE) --no-print-directory antenna-strict ANTENNA_FLOW=build/broadcast/flow \
	  ANTENNA_OUT=build/broadcast/checks/antenna

# The partitions of releases 1.0 to 1.3, each on its own GDS with its SRAMs
# in it. Release 2.0's partition is judged inside the tops of releases 2.1
# and 2.2.
antenna_strict_part = bash scripts/antenna/strict_antenna.sh $(1)/tone_partition/results/6_final.gds \
  tone_partition $(2) --stand $(ANTENNA_STAND)

antenna-strict-part:
	$(call antenna_strict_part,build/flow,build/checks/antenna_part)

antenna-strict-part-eco:
	$(call antenna_strict_part,build/eco/flow,build/eco/checks/antenna_part)

antenna-strict-part-spare:
	$(call antenna_strict_part,build/spare/flow,build/spare/checks/antenna_part)

antenna-strict-part-metal:
	$(call antenna_strict_part,build/metal/flow,build/metal/checks/antenna_part)
