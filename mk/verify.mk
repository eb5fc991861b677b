# VERIFICATION AND CI

SIGNOFF_JOBS ?= 8

.PHONY: cases model-test model-test-eco bench bench-part bench-eco fourstate early floorplan-check faults ci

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
bench-eco: eco-src
	signoff run signoff/symbol_aligner_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench-top-eco
	signoff run signoff/tone_partition_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench-part-eco

fourstate:
	bash tests/fourstate/run.sh

# The partition is placed in CI, the top only synthesized. Each level's
# constraints are then judged by signoff --early on what it has.
early: ci-place synth-top
	signoff run signoff/tone_partition.toml -j $(SIGNOFF_JOBS) --early build/flow/tone_partition/results/3_place.odb
	signoff run signoff/symbol_aligner.toml -j $(SIGNOFF_JOBS) --early build/flow/symbol_aligner/results/1_2_yosys.v

floorplan-check: ci-place
	DESIGN=tone_partition openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

faults: ci-place
	bash tests/faults/run.sh

ci: model-test model-test-eco bench bench-part bench-eco eco-proof eco-proof-fault fourstate early early-eco \
  floorplan-check faults
