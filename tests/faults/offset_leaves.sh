#!/bin/sh
# Runs from the project root on release 2.0's routed partition. FAULTS_FLOW
# and FAULTS_WORK can point it at other routed results and another work
# folder.
flow=${FAULTS_FLOW:-build/power/flow}
work=${FAULTS_WORK:-build/power/checks/faults_offset}
. tests/faults/common.sh

rm -rf $work
mkdir -p $work
routed=$flow/tone_partition/results/6_final.odb
offsets="python3 scripts/timing/timing.py offsets --level tone_partition --flow $flow --config tone_partition_power"

# DELAY_C0 LEAF CLOCKED LATE
# The planted leaf's offset line must pass on the release and fail on the
# copy. The release may fail other lines, so only that line is compared.
if ODB=$routed FAULT_ODB=$work/late_capture_clock.odb openroad -exit -no_init -no_splash \
  tests/faults/late_capture_clock.tcl > $work/late_capture_clock.build.log 2>&1; then
  leaf=$(sed -n 's/^Delayed the clock of \([^ ]*\) .*/\1/p' $work/late_capture_clock.build.log)
  $offsets --out $work/release > $work/release.log 2>&1
  if grep -q "^offset $leaf .*PASS$" $work/release.log; then
    echo "release: $leaf within the limit"
    grep "^offset $leaf " $work/release.log | sed 's/^/    /'
    expect_failure late_capture_clock "^offset $leaf .*FAIL" $offsets --odb $work/late_capture_clock.odb \
      --out $work/late_capture_clock
  else
    echo "release: the offset of $leaf does not pass on $routed, see $work/release.log"
    missed=$((missed + 1))
  fi
else
  echo "late_capture_clock: could not be planted in $routed"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
