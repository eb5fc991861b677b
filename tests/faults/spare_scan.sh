#!/bin/sh
# Runs from the project root, on the routed release 1.2 partition or the
# database given. FAULTS_WORK can point it at another work folder.
odb=${1:-build/spare/flow/tone_partition/results/6_final.odb}
work=${FAULTS_WORK:-build/spare/checks/spare_scan}
. tests/faults/common.sh

rm -rf $work
mkdir -p $work

# UNMODIFIED DATABASE
# A fault proves nothing if the database it is planted in already fails.
DESIGN=tone_partition ODB=$odb openroad -exit -no_init scripts/check_floorplan.tcl > $work/release.log 2>&1
if grep -q '^chain_coverage .*PASS$' $work/release.log; then
  echo "release: scan check passes"
  grep -e '^spare_flops' -e '^chain_coverage' $work/release.log | sed 's/^/    /'
else
  echo "release: scan check fails on $odb, see $work/release.log"
  missed=$((missed + 1))
fi

# SCAN CHECK
for name in spare_scan_used_clock spare_scan_unchained; do
  if ODB=$odb FAULT_ODB=$work/$name.odb openroad -exit -no_init tests/faults/$name.tcl > $work/$name.build.log 2>&1; then
    grep '^Fault in' $work/$name.build.log | sed 's/^/    /'
    flop=$(sed -n 's/^Fault in \([^ ]*\):.*/\1/p' $work/$name.build.log | sed 's/[][\.*^$]/\\&/g')
    DESIGN=tone_partition ODB=$work/$name.odb expect_failure $name "off the chains $flop (" \
      openroad -exit -no_init scripts/check_floorplan.tcl
    grep '^chain_coverage' $work/$name.log | sed 's/^/    /'
  else
    echo "$name: could not be planted in $odb"
    missed=$((missed + 1))
  fi
done

[ $missed -eq 0 ]
