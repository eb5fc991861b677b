# TIMING
# Flat timing of the block, clock skew and insertion, scheduled clock offsets
# and hold buffer area, each judged against the specification's limits. The
# offsets are those of the SRAM clock pins and of the flip-flop groups that a
# release's flow clocks apart from the tree, which must be found when
# TIMING_CONFIGS names that flow's configuration. LEVEL on
# the command line picks one level, otherwise a check runs at every level it
# applies to. Results and session logs go to build/timing.

TIMING_OUT ?= build/timing
TIMING_JOBS ?= 4
TIMING_FLOW ?= build/flow
timing_level = $(if $(filter command line,$(origin LEVEL)),--level $(LEVEL))
timing = python3 scripts/timing/timing.py --flow $(TIMING_FLOW) --out $(TIMING_OUT) --jobs $(TIMING_JOBS) \
  $(foreach config,$(TIMING_CONFIGS),--config $(config)) \
  $(timing_level)

.PHONY: flat-timing clock-skew offset-table offset-closing hold-area timing-checks leaf-spread

flat-timing:
	$(timing) flat

clock-skew:
	$(timing) skew

# OFFSET_JUDGE=limits leaves the rule that every scheduled flip-flop group
# closes a check to offset-closing, so that a pending row can name it alone.
OFFSET_JUDGE ?= all
offset-table:
	$(timing) offsets --judge $(OFFSET_JUDGE) --rst $(TIMING_OUT)/offset_table.rst

offset-closing:
	$(timing) offsets --judge closing

hold-area:
	$(timing) hold

# Every check runs, and the target fails if any of them failed.
timing-checks:
	@status=0; \
	for check in flat-timing clock-skew offset-table hold-area; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# LEAF SPREAD
# The clk_core arrival spread inside each clock leaf and over the level's
# flip-flops, at both corners. This is a report with no limit, so it fails
# only when a session fails or finds no leaf. The top is timed flat, like
# the skew check, and counts its own flip-flops.
LEAF_CORES ?= 12-14
leaf_levels = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),tone_partition symbol_aligner)

leaf-spread:
	@mkdir -p $(TIMING_OUT)/leaf; \
	status=0; \
	for level in $(leaf_levels); do \
	  tool=openroad; \
	  if [ $$level = symbol_aligner ]; then tool=sta; fi; \
	  for corner in slow fast; do \
	    log=$(TIMING_OUT)/leaf/$$level.$$corner.log; \
	    LEVEL=$$level CORNER=$$corner MODE=func TIMING_FLOW=$(TIMING_FLOW) TIMING_WORK=$(TIMING_OUT)/leaf \
	      taskset -c $(LEAF_CORES) $$tool -no_init -no_splash -exit -threads 1 scripts/timing/leaf_spread.tcl \
	      > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx '@.end' $$log; then \
	      grep "^$$level $$corner " $$log; \
	    else \
	      echo "$$level $$corner: session failed, see $$log"; \
	      grep -m1 '^Error' $$log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
