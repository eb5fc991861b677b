# HAND-OFF
# GDS, abstract, timing models, netlist, parasitics and constraints of both
# levels, from their routed databases, with a manifest beside them. The
# read-back reads every view and times each level and mode at every corner
# from the views alone.

HANDOFF_FLOW ?= build/flow
HANDOFF_OUT ?= build/handoff
HANDOFF_JOBS ?= 4
handoff = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_FLOW) --out $(HANDOFF_OUT) --jobs $(HANDOFF_JOBS)

.PHONY: handoff handoff-check handoff-eco handoff-eco-check handoff-spare handoff-spare-check
.PHONY: handoff-metal handoff-metal-check handoff-power handoff-power-check
.PHONY: handoff-broadcast handoff-broadcast-check handoff-antenna handoff-antenna-check

# make handoff writes release 1.0 and then releases 1.1 to 2.2 beside it.
handoff:
	$(handoff) build
	$(handoff_eco) build
	$(handoff_spare) build
	$(handoff_metal) build
	$(MAKE) --no-print-directory handoff-power
	$(MAKE) --no-print-directory handoff-broadcast
	$(MAKE) --no-print-directory handoff-antenna

handoff-check:
	$(handoff) check
	$(handoff_eco) check
	$(handoff_spare) check
	$(handoff_metal) check
	$(handoff_power) check
	$(handoff_broadcast) check
	$(handoff_antenna) check

# Release 1.1 is the ECO'd block. Its views go to a folder of their own inside
# release 1.0's, which the release's own build leaves as it is.
HANDOFF_ECO_FLOW ?= $(ECO_FLOW)
HANDOFF_ECO_OUT ?= $(HANDOFF_OUT)/release_1_1
handoff_eco = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_ECO_FLOW) --out $(HANDOFF_ECO_OUT) \
  --jobs $(HANDOFF_JOBS) --release 1.1 --patch $(ECO_PATCH)

handoff-eco:
	$(handoff_eco) build

handoff-eco-check:
	$(handoff_eco) check

# Release 1.2 is release 1.1 with spare cells at both levels. Its RTL is
# release 1.1's, so it names the same patch, and each level gains a spare
# list from the spare stage's records.
SPARE_FLOW ?= $(CURDIR)/build/spare/flow
HANDOFF_SPARE_FLOW ?= $(SPARE_FLOW)
HANDOFF_SPARE_OUT ?= $(HANDOFF_OUT)/release_1_2
handoff_spare = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_SPARE_FLOW) --out $(HANDOFF_SPARE_OUT) \
  --jobs $(HANDOFF_JOBS) --release 1.2 --patch $(ECO_PATCH) --spares

handoff-spare:
	$(handoff_spare) build

handoff-spare-check:
	$(handoff_spare) check

# Release 1.3 is release 1.2 with a metal-only fix in the partition. Its RTL
# carries both patches, and each spare list marks the spares that the fix
# uses.
HANDOFF_METAL_FLOW ?= $(METAL_FLOW)
HANDOFF_METAL_OUT ?= $(HANDOFF_OUT)/release_1_3
handoff_metal = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_METAL_FLOW) --out $(HANDOFF_METAL_OUT) \
  --jobs $(HANDOFF_JOBS) --release 1.3 $(addprefix --patch ,$(METAL_PATCHES)) --spares --metal

handoff-metal:
	$(handoff_metal) build

handoff-metal-check:
	$(handoff_metal) check

# Release 2.0 lays the partition out again from the RTL with three patches,
# its spare field placed before the logic, and keeps release 1.3's top. Both
# spare lists mark the used spares, which must be none, and the SRAM clock
# offset table goes with the views. The table is timed again whenever a
# routed database is newer than it.
POWER_FLOW ?= $(CURDIR)/build/power/flow
POWER_CHECKS ?= build/power/checks
HANDOFF_POWER_FLOW ?= $(POWER_FLOW)
HANDOFF_POWER_OUT ?= $(HANDOFF_OUT)/release_2_0
HANDOFF_POWER_TIMING ?= $(POWER_CHECKS)/timing
handoff_power_offsets = $(HANDOFF_POWER_TIMING)/offset_table.rst
handoff_power = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_POWER_FLOW) --out $(HANDOFF_POWER_OUT) \
  --jobs $(HANDOFF_JOBS) --release 2.0 $(addprefix --patch ,$(POWER_PATCHES)) --spares --designed tone_partition \
  --offsets $(handoff_power_offsets)

$(handoff_power_offsets): $(HANDOFF_POWER_FLOW)/tone_partition/results/6_final.odb \
  $(HANDOFF_POWER_FLOW)/symbol_aligner/results/6_final.odb
	$(MAKE) --no-print-directory offset-table TIMING_FLOW=$(HANDOFF_POWER_FLOW) TIMING_OUT=$(HANDOFF_POWER_TIMING) \
	  TIMING_CONFIGS=tone_partition_power OFFSET_JUDGE=limits

handoff-power: $(handoff_power_offsets)
	$(handoff_power) build

handoff-power-check:
	$(handoff_power) check

# Release 2.1 keeps release 2.0's partition and changes the top by a
# functional ECO. Its flow folder links release 2.0's partition.
BROADCAST_FLOW ?= $(CURDIR)/build/broadcast/flow
BROADCAST_CHECKS ?= build/broadcast/checks
HANDOFF_BROADCAST_FLOW ?= $(BROADCAST_FLOW)
HANDOFF_BROADCAST_OUT ?= $(HANDOFF_OUT)/release_2_1
HANDOFF_BROADCAST_TIMING ?= $(BROADCAST_CHECKS)/timing
handoff_broadcast_offsets = $(HANDOFF_BROADCAST_TIMING)/offset_table.rst
handoff_broadcast = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_BROADCAST_FLOW) \
  --out $(HANDOFF_BROADCAST_OUT) --jobs $(HANDOFF_JOBS) --release 2.1 $(addprefix --patch ,$(BROADCAST_PATCHES)) \
  --spares --designed tone_partition --top-eco --offsets $(handoff_broadcast_offsets)

$(handoff_broadcast_offsets): $(HANDOFF_BROADCAST_FLOW)/tone_partition/results/6_final.odb \
  $(HANDOFF_BROADCAST_FLOW)/symbol_aligner/results/6_final.odb
	$(MAKE) --no-print-directory offset-table $(broadcast_settings) TIMING_OUT=$(HANDOFF_BROADCAST_TIMING)

handoff-broadcast: $(handoff_broadcast_offsets)
	$(handoff_broadcast) build

handoff-broadcast-check:
	$(handoff_broadcast) check

# Release 2.2 repairs release 2.1's top with antenna diodes and keeps its
# logic. Its flow folder links release 2.0's partition.
ANTENNA_ECO_FLOW ?= $(CURDIR)/build/antenna/flow
ANTENNA_CHECKS ?= build/antenna/checks
HANDOFF_ANTENNA_FLOW ?= $(ANTENNA_ECO_FLOW)
HANDOFF_ANTENNA_OUT ?= $(HANDOFF_OUT)/release_2_2
HANDOFF_ANTENNA_TIMING ?= $(ANTENNA_CHECKS)/timing
handoff_antenna_offsets = $(HANDOFF_ANTENNA_TIMING)/offset_table.rst
handoff_antenna = python3 flow/scripts/handoff/handoff.py --flow $(HANDOFF_ANTENNA_FLOW) \
  --out $(HANDOFF_ANTENNA_OUT) --jobs $(HANDOFF_JOBS) --release 2.2 $(addprefix --patch ,$(BROADCAST_PATCHES)) \
  --spares --designed tone_partition --top-repair --offsets $(handoff_antenna_offsets)

$(handoff_antenna_offsets): $(HANDOFF_ANTENNA_FLOW)/tone_partition/results/6_final.odb \
  $(HANDOFF_ANTENNA_FLOW)/symbol_aligner/results/6_final.odb
	$(MAKE) --no-print-directory offset-table $(antenna_settings) TIMING_OUT=$(HANDOFF_ANTENNA_TIMING)

handoff-antenna: $(handoff_antenna_offsets)
	$(handoff_antenna) build

handoff-antenna-check:
	$(handoff_antenna) check
