#!/bin/sh
# Runs from the project root: each planted fault of release 2.0 in a fresh
# copy of its source, which the lockstep must fail on a mismatch.
faults=${LOCKSTEP_FAULTS:-"tests/faults/power_gate_widened.patch tests/faults/power_tag_dropped.patch \
  tests/faults/power_gate_reset_dropped.patch"}

# A fault behind the power-on reset shows only on a seed whose synchronized
# reset starts low in release 2.0, so each fault gets these seeds in turn
# until one catches it. The short fault runs skip the coverage verdict, so
# that a seed which misses the fault passes and the next one runs.
seeds=${LOCKSTEP_FAULT_SEEDS:-"1 2 3 4 5 6"}
plusargs="${LOCKSTEP_PLUSARGS:-} +no_coverage"
source_target=${LOCKSTEP_FAULT_SOURCE:-power-src}
work=build/lockstep/faults
missed=0
rm -rf $work
mkdir -p $work

for fault in $faults; do
  name=$(basename $fault .patch)
  copy=$work/$name/src

  # The fault patches name build/power/src, so four path levels are stripped.
  if ! make --no-print-directory $source_target POWER_SRC=$copy METAL_SRC=$copy > $work/$name.source.log 2>&1; then
    echo "lockstep-faults: $name: no source copy, see $work/$name.source.log"
    missed=$((missed + 1))
    continue
  fi
  if ! patch -s -p4 -d $copy < $fault; then
    echo "lockstep-faults: $name: the patch does not apply"
    missed=$((missed + 1))
    continue
  fi

  LOCKSTEP_CANDIDATE=$copy LOCKSTEP_WORK=$work/$name LOCKSTEP_SEEDS="$seeds" LOCKSTEP_FIRST_FAIL=1 \
    LOCKSTEP_PLUSARGS="$plusargs" sh tests/lockstep/run.sh > $work/$name.log 2>&1
  caught=$(grep -m 1 '^LOCKSTEP FAIL cycle [0-9]* .* bit [0-9]*: ' $work/$name.log)
  if [ -n "$caught" ]; then
    seed=$(echo "$caught" | sed -n 's/.*, seed \([0-9]*\))$/\1/p')
    echo "lockstep-faults: $name caught on seed ${seed:-unknown}: $caught"
  else
    echo "lockstep-faults: $name NOT caught: $(grep -m 1 -e '^LOCKSTEP PASS' -e '^LOCKSTEP FAIL' $work/$name.log)"
    missed=$((missed + 1))
  fi
done

[ $missed -eq 0 ] && echo "LOCKSTEP FAULTS PASS" || echo "LOCKSTEP FAULTS FAIL: $missed not caught"
[ $missed -eq 0 ]
