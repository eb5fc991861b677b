# SIGN-OFF
# Both levels from a clean checkout to GDS, then the sign-off command on each
# level and the project's own checks, for release 1.0 and for the releases
# built on it: the ECO of release 1.1, release 1.2's spare field, release
# 1.3's metal fix, release 2.0's new partition layout, release 2.1's ECO
# of the top and release 2.2's antenna repair of that top.

SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-part signoff-top floorplan-final floorplan-final-part floorplan-final-top
.PHONY: faults-layout offset-doc

signoff-part:
	signoff run signoff/tone_partition.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tone_partition

signoff-top:
	signoff run signoff/symbol_aligner.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/symbol_aligner

FLOORPLAN_FLOW ?= build/flow
floorplan_final = DESIGN=$(1) ODB=$(FLOORPLAN_FLOW)/$(1)/results/6_final.odb \
  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

floorplan-final:
	$(call floorplan_final,tone_partition)
	$(call floorplan_final,symbol_aligner)

floorplan-final-part:
	$(call floorplan_final,tone_partition)

floorplan-final-top:
	$(call floorplan_final,symbol_aligner)

faults-layout:
	sh tests/faults/layout.sh

# The offset table in doc/ is this target's output.
offset-doc: offset-table
	cp $(TIMING_OUT)/offset_table.rst doc/offset_table.rst

# The whole run goes in lanes under make -j. The flow lane builds release
# 1.0, then the ECO, the spare field and the metal fix, one after another.
# Release 2.0's partition needs only its patched source, so its flow runs
# beside them, and its top, which keeps release 1.3's, waits for the metal
# fix. Release 2.1's ECO of the top follows release 2.0's top, and release
# 2.2's repair follows it. Each release's sign-off runs and own checks follow
# in a lane of their own as soon as its layout is built, beside the flow lane
# and the other releases' lanes. Every step of a lane runs even when an earlier one failed;
# a lane whose layout failed is not run. The patched sources are made once at
# the start, because their targets empty the folders that other lanes read.
# The last line is the verdict: PASS, OPEN when every failed step is listed
# in signoff/pending or is a sign-off run that ended open (exit 0), or FAIL.
SO_OUT = build/signoff-run
SO_JOBS ?= 6
so_shared = -o eco-src -o metal-src -o power-src -o broadcast-src
so_flow = final-top eco1 spare metal power-views-part power-top broadcast antenna-eco
so_lane_r10 = signoff-part signoff-top scan-shift timing-checks ir-checks fourstate floorplan-final faults-layout \
  antenna-strict-part topmetal2-fault
so_lane_r11 = signoff-part-eco signoff-top-eco $(eco_steps) antenna-strict-part-eco
so_lane_r12 = signoff-part-spare signoff-top-spare $(spare_steps) antenna-strict-part-spare
so_lane_r13 = signoff-part-metal signoff-top-metal $(metal_steps) metal-timing antenna-strict-part-metal
so_lane_r20 = signoff-part-power signoff-top-power $(power_steps)
so_lane_r21 = signoff-top-broadcast $(broadcast_steps) antenna-strict-r21
so_lane_r22 = signoff-top-antenna $(antenna_steps) topmetal2-tops
so_settings_r10 =
so_settings_r11 = $(eco_settings)
so_settings_r12 = $(spare_settings)
so_settings_r13 = $(metal_settings)
so_settings_r20 = $(power_settings)
so_settings_r21 = $(broadcast_settings)
so_settings_r22 = $(antenna_settings)
so_needs_r10 = final-top
so_needs_r11 = eco1
so_needs_r12 = spare
so_needs_r13 = metal metal-synth-part
so_needs_r20 = power-views-part power-top
so_needs_r21 = broadcast
so_needs_r22 = antenna-eco
so_lanes = r10 r11 r12 r13 r20 r21 r22
# The tops of releases 2.1 and 2.2 are timed with release 2.0's partition
# sign-off report, so their lanes wait for that step's result.
so_waits_r21 = r20.signoff-part-power
so_waits_r22 = r20.signoff-part-power

# One step: its verdict and time go to SO_OUT/LANE.STEP.result, its output to
# the .log beside it.
so_step = start=$$(date +%s); \
  if $(MAKE) -j1 --no-print-directory $(so_shared) $(2) $(3) SIGNOFF_JOBS=$(SO_JOBS) \
    > $(SO_OUT)/$(1).$(2).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
  if [ $$verdict = PASS ] && grep -q '^SIGNOFF OPEN' $(SO_OUT)/$(1).$(2).log; then verdict=OPEN; fi; \
  echo "$$verdict $$(( $$(date +%s) - start ))" > $(SO_OUT)/$(1).$(2).result; \
  echo "$$(date +%H:%M) $(1) $(2) $$verdict"

.PHONY: signoff so-start so-verdict $(addprefix so/,$(so_flow) metal-synth-part) $(addprefix so-lane/,$(so_lanes))

so-start:
	@rm -rf $(SO_OUT)
	@mkdir -p $(SO_OUT)
	@date +%s > $(SO_OUT)/start
	@$(MAKE) --no-print-directory eco-src metal-src power-src broadcast-src > $(SO_OUT)/sources.log 2>&1 || \
	  (echo "sources FAIL, see $(SO_OUT)/sources.log"; exit 1)

so/metal-synth-part: so-start
	@$(call so_step,flow,metal-synth-part)

so/final-top: so-start
	@$(call so_step,flow,final-top)
so/eco1: so/final-top
so/spare: so/eco1
so/metal: so/spare
so/eco1 so/spare so/metal:
	@need=$(patsubst so/%,%,$<); \
	if grep -q '^PASS' $(SO_OUT)/flow.$$need.result; then \
	  $(call so_step,flow,$(patsubst so/%,%,$@)); \
	else \
	  echo "NOT-RUN 0" > $(SO_OUT)/flow.$(patsubst so/%,%,$@).result; \
	  echo "$$(date +%H:%M) flow $(patsubst so/%,%,$@) NOT-RUN"; \
	fi

so/power-views-part: so-start
	@$(call so_step,flow,power-views-part)

# The step before wrote the views, so power-top does not write them again.
so/power-top: so/metal so/power-views-part
	@blocked=; \
	for need in metal power-views-part; do \
	  grep -q '^PASS' $(SO_OUT)/flow.$$need.result || blocked="$$blocked $$need"; \
	done; \
	if [ -z "$$blocked" ]; then \
	  $(call so_step,flow,power-top,-o power-views-part); \
	else \
	  echo "NOT-RUN 0 needs$$blocked" > $(SO_OUT)/flow.power-top.result; \
	  echo "$$(date +%H:%M) flow power-top NOT-RUN"; \
	fi

so/broadcast: so/power-top
	@if grep -q '^PASS' $(SO_OUT)/flow.power-top.result; then \
	  $(call so_step,flow,broadcast,-o power-views-part -o power-top); \
	else \
	  echo "NOT-RUN 0 needs power-top" > $(SO_OUT)/flow.broadcast.result; \
	  echo "$$(date +%H:%M) flow broadcast NOT-RUN"; \
	fi

so/antenna-eco: so/broadcast
	@if grep -q '^PASS' $(SO_OUT)/flow.broadcast.result; then \
	  $(call so_step,flow,antenna-eco); \
	else \
	  echo "NOT-RUN 0 needs broadcast" > $(SO_OUT)/flow.antenna-eco.result; \
	  echo "$$(date +%H:%M) flow antenna-eco NOT-RUN"; \
	fi

$(foreach lane,$(so_lanes),$(eval so-lane/$(lane): $(addprefix so/,$(so_needs_$(lane)))))
$(addprefix so-lane/,$(so_lanes)): so-lane/%:
	@for wait in $(so_waits_$*); do \
	  while [ ! -f $(SO_OUT)/$$wait.result ]; do sleep 30; done; \
	done; \
	blocked=; \
	for need in $(so_needs_$*); do \
	  grep -q '^PASS' $(SO_OUT)/flow.$$need.result || blocked="$$blocked $$need"; \
	done; \
	for step in $(so_lane_$*); do \
	  if [ -n "$$blocked" ]; then \
	    echo "NOT-RUN 0 needs$$blocked" > $(SO_OUT)/$*.$$step.result; \
	    echo "$$(date +%H:%M) $* $$step NOT-RUN"; \
	  else \
	    $(call so_step,$*,$$step,$(so_settings_$*)); \
	  fi; \
	done

so-verdict:
	@echo; echo "lane step                     verdict  time"
	@for result in $$(ls -tr $(SO_OUT)/*.result); do \
	  name=$$(basename $$result .result); \
	  awk -v lane=$${name%%.*} -v step=$${name#*.} '{ printf "%-4s %-24s %-8s %5d s\n", lane, step, $$1, $$2 }' $$result; \
	done
	@echo "total $$(( $$(date +%s) - $$(cat $(SO_OUT)/start) )) s"
	@open=; failed=; \
	for result in $$(cd $(SO_OUT) && grep -L '^PASS' *.result); do \
	  name=$${result%.result}; step=$${name#*.}; \
	  if grep -q '^OPEN' $(SO_OUT)/$$result || grep -q "^$$step " signoff/pending 2>/dev/null; then \
	    open="$$open $$name"; else failed="$$failed $$name"; fi; \
	done; \
	for name in $$open; do \
	  step=$${name#*.}; \
	  if grep -q '^OPEN' $(SO_OUT)/$$name.result; then \
	    echo "open: $$name: $$(grep '^SIGNOFF OPEN' $(SO_OUT)/$$name.log | cut -c1-160)"; \
	  else \
	    echo "open: $$name: $$(grep "^$$step " signoff/pending | cut -d' ' -f2- | cut -c1-160)"; \
	  fi; \
	done; \
	for name in $$failed; do echo "failed: $$name, see $(SO_OUT)/$$name.log"; done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF FAIL"; exit 1; \
	elif [ -n "$$open" ]; then echo "SIGNOFF OPEN"; else echo "SIGNOFF PASS"; fi

signoff:
	@$(MAKE) --no-print-directory -j $(addprefix so-lane/,$(so_lanes)) ; \
	$(MAKE) --no-print-directory so-verdict
