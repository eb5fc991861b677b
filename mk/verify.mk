# VERIFICATION AND CI

SIGNOFF_JOBS ?= 8

.PHONY: cases model-test model-test-eco bench bench-part bench-eco bench-top-eco bench-part-eco fourstate
.PHONY: bench-metal bench-top-metal bench-part-metal
.PHONY: early early-part early-top floorplan-check faults ci

cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q model

model-test-eco: eco-src
	python3 -m pytest -q $(ECO_SRC)/model

bench:
	signoff run signoff/symbol_aligner.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-top

bench-part:
	signoff run signoff/tone_partition.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-part

# The ECO's patched bench on the patched RTL, at both levels. Its planted
# fault puts the release RTL back, which the short-gap run must catch.
bench-eco: bench-top-eco bench-part-eco

bench-top-eco: eco-src
	signoff run signoff/symbol_aligner_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench-top-eco

bench-part-eco: eco-src
	signoff run signoff/tone_partition_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench-part-eco

# Release 1.3's patched benches on its patched RTL. Its planted faults put
# release 1.2's RTL back and break the new bit's equation three ways.
bench-metal: bench-top-metal bench-part-metal

bench-top-metal: metal-src
	signoff run signoff/symbol_aligner_metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench-top-metal

bench-part-metal: metal-src
	signoff run signoff/tone_partition_metal.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench-part-metal

fourstate:
	bash tests/fourstate/run.sh

# The partition is placed in CI, the top only synthesized. Each level's
# constraints are then judged by signoff --early on what it has.
early: early-part early-top

early-part: ci-place
	signoff run signoff/tone_partition.toml -j $(SIGNOFF_JOBS) --early build/flow/tone_partition/results/3_place.odb

# The top's synthesis writes the partition's views from its clock tree, in the
# partition's own flow folder. It starts only once the placement is done, so
# that two flows never work in that folder at once, even under make -j.
early-top: ci-place
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/symbol_aligner.toml -j $(SIGNOFF_JOBS) --early build/flow/symbol_aligner/results/1_2_yosys.v

floorplan-check: ci-place
	DESIGN=tone_partition openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

faults: ci-place
	bash tests/faults/run.sh

# CONTINUOUS INTEGRATION
# make -j ci runs each step below in a make of its own, with its output in
# build/ci/STEP.log, and prints a line as each step ends. The bench runs go
# side by side, and the other steps follow one another in two lanes beside
# them, each on CI_FLOW_CORES: the releases up to 1.3, and releases 2.0 and
# 2.1. A step is not run when a step that it needs failed, and ci
# fails unless every step passed.

CI_OUT = build/ci
CI_CORES ?= $(shell nproc)
CI_FLOW_CORES = 2

ci_lane = model-test eco-src metal-src model-test-eco eco-proof eco-proof-fault fourstate \
  ci-place early-part floorplan-check faults early-top early-eco early-spare early-metal
ci_power_lane = power-src broadcast-src lockstep lockstep-faults power-ci-place early-power bench-lines6
ci_benches = bench-top-broadcast bench-part-power bench-top-power bench-part-metal bench-top-metal bench-top-eco \
  bench-part-eco bench-part bench
ci_steps = $(ci_lane) $(ci_power_lane) $(ci_benches)

# Each bench run gets a share of the cores, in proportion to its CPU time in
# CI, in percent, rounded up. On 15 cores that is 2, 3, 2, 3, 2, 2, 3, 2 and
# 2 jobs. The two lanes come on top, so the machine is oversubscribed while
# they run. Shares of the cores beside the lanes, rounded to the nearest,
# gave the top benches one job each, and CI took 1,530 s at 3bb33f1.
ci_weight_bench-top-broadcast = 13
ci_weight_bench-part-power = 15
ci_weight_bench-top-power = 13
ci_weight_bench-part-metal = 15
ci_weight_bench-top-metal = 13
ci_weight_bench-top-eco = 12
ci_weight_bench-part-eco = 14
ci_weight_bench-part = 9
ci_weight_bench = 9
ci_bench_jobs = $(shell jobs=$$(( ($(CI_CORES) * $(ci_weight_$(1)) + 99) / 100 )); \
  echo $$(( jobs > 1 ? jobs : 1 )))
ci_jobs = $(if $(ci_weight_$(1)),$(call ci_bench_jobs,$(1)),$(CI_FLOW_CORES))

# Steps that others need. The makes of the other steps take them as done, so
# that build/eco/src and the placed partition are written once.
ci_shared = eco-src metal-src power-src broadcast-src ci-place power-ci-place
ci/model-test-eco ci/eco-proof ci/eco-proof-fault ci/early-eco ci/early-spare ci/bench-top-eco ci/bench-part-eco: ci/eco-src
ci/early-metal ci/bench-top-metal ci/bench-part-metal ci/lockstep ci/lockstep-faults: ci/metal-src
ci/lockstep ci/lockstep-faults ci/power-ci-place ci/bench-top-power ci/bench-part-power: ci/power-src
ci/early-part ci/floorplan-check ci/faults ci/early-top: ci/ci-place
ci/early-power: ci/power-ci-place
ci/bench-top-broadcast ci/bench-lines6: ci/broadcast-src

ci_previous = ci-start
$(foreach step,$(ci_lane),$(eval ci/$(step): | $(ci_previous))$(eval ci_previous = ci/$(step)))
ci_previous = ci-start
$(foreach step,$(ci_power_lane),$(eval ci/$(step): | $(ci_previous))$(eval ci_previous = ci/$(step)))
$(foreach step,$(ci_benches),$(eval ci/$(step): | ci-start))

.PHONY: ci-start $(addprefix ci/,$(ci_steps))
ci-start:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@date +%s > $(CI_OUT)/start
	@echo "CI on $(CI_CORES) cores, logs in $(CI_OUT)"
	@echo "sign-off jobs: $(foreach step,$(ci_benches),$(step) $(call ci_jobs,$(step)),) others $(CI_FLOW_CORES)"

# A step's result file holds its verdict, its time and its CPU time in
# seconds. The step's own make is serial, since the top make's -j has no limit.
ci_line = awk -v step=$(1) '{ printf "%-16s %-8s %5d s %7d s", step, $$1, $$2, $$3; \
  for (word = 4; word <= NF; word++) printf " %s", $$word; print "" }' $(CI_OUT)/$(1).result

$(addprefix ci/,$(ci_steps)): ci/%:
	@blocked=; \
	for need in $(patsubst ci/%,%,$^); do \
	  grep -q '^PASS' $(CI_OUT)/$$need.result || blocked="$$blocked $$need"; \
	done; \
	if [ -n "$$blocked" ]; then \
	  echo "NOT-RUN 0 0 needs$$blocked" > $(CI_OUT)/$*.result; \
	else \
	  start=$$(date +%s); \
	  if /usr/bin/time -f '%U %S' -o $(CI_OUT)/$*.cpu \
	    $(MAKE) -j1 --no-print-directory $(addprefix -o ,$(filter-out $*,$(ci_shared))) $* \
	    SIGNOFF_JOBS=$(call ci_jobs,$*) NUM_CORES=$(CI_FLOW_CORES) > $(CI_OUT)/$*.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; fi; \
	  cpu=$$(awk '/^[0-9.]+ [0-9.]+$$/ { printf "%d", $$1 + $$2 }' $(CI_OUT)/$*.cpu); \
	  echo "$$verdict $$(( $$(date +%s) - start )) $${cpu:-0}" > $(CI_OUT)/$*.result; \
	fi; \
	$(call ci_line,$*)

# The end of each failed step's log follows the table.
ci: $(addprefix ci/,$(ci_steps))
	@echo; echo "step             verdict   time  CPU time"
	@$(foreach step,$(ci_steps),$(call ci_line,$(step));)
	@echo "total $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )) s"
	@failed=$$(cd $(CI_OUT) && grep -L '^PASS' $(addsuffix .result,$(ci_steps))); \
	for result in $$failed; do \
	  step=$${result%.result}; \
	  if [ -f $(CI_OUT)/$$step.log ]; then \
	    echo; echo "== $$step: last lines of $(CI_OUT)/$$step.log"; tail -n 30 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	[ -z "$$failed" ]
