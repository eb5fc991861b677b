#!/bin/sh
# Runs from the project root on release 1.3's partition results. SPARE_FLOW
# and SPARE_FAULT_WORK can point it at other results and another work folder.
flow=${SPARE_FLOW:-build/metal/flow}
work=${SPARE_FAULT_WORK:-build/metal/checks/faults_spare_used}
. tests/faults/common.sh

rm -rf $work
mkdir -p $work/flow/tone_partition/results

# UNMODIFIED DATABASE
# The fault proves nothing if the release already fails on its used spares.
sh scripts/spares/check_spares.sh --level tone_partition --flow $flow > $work/release.log 2>&1
if grep -q '^used_spares .*PASS$' $work/release.log && grep -q '^used_wired .*PASS$' $work/release.log; then
  echo "release: used spares as recorded"
  grep -e '^used_spares' -e '^used_wired' $work/release.log | sed 's/^/    /'
else
  echo "release: the used spares of $flow fail already, see $work/release.log"
  missed=$((missed + 1))
fi

# ONE MORE INPUT CUT
results=$flow/tone_partition/results
copy=$work/flow/tone_partition/results
if ODB=$results/6_final.odb FAULT_ODB=$copy/6_final.odb openroad -exit -no_init -no_splash \
  tests/faults/spare_used_extra.tcl > $work/spare_used_extra.build.log 2>&1; then
  grep '^Cutting' $work/spare_used_extra.build.log | sed 's/^/    /'
  expect_failure spare_used_extra '^used_spares .*FAIL' sh scripts/spares/check_spares.sh \
    --level tone_partition --flow $work/flow
  grep -e '^used_wired' -e 'is unconnected' $work/spare_used_extra.log | sed 's/^/    /'
else
  echo "spare_used_extra: could not be planted in $results"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
