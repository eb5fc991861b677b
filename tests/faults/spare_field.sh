#!/bin/sh
# Runs from the project root on release 1.2's results. SPARE_FLOW and
# SPARE_FAULT_WORK can point it at other results and another work folder.
flow=${SPARE_FLOW:-build/spare/flow}
work=${SPARE_FAULT_WORK:-build/checks/faults_spare}
. tests/faults/common.sh

rm -rf $work
mkdir -p $work/flow/tone_partition/results $work/flow/symbol_aligner/results

# PARTITION ISLAND REMOVED
results=$flow/tone_partition/results
copy=$work/flow/tone_partition/results
if ODB=$results/6_final.odb FAULT_ODB=$copy/6_final.odb openroad -exit -no_init -no_splash \
  tests/faults/spare_island_removed.tcl > $work/spare_island_removed.build.log 2>&1; then
  grep '^Remov' $work/spare_island_removed.build.log
  expect_failure spare_island_removed '^distance .*FAIL' sh scripts/spares/check_spares.sh \
    --level tone_partition --flow $work/flow
else
  echo "spare_island_removed: could not be planted in $results"
  missed=$((missed + 1))
fi

# TOP GROUP ISLAND REMOVED
# The top's own step leaves the band's distance to a step of its own, so
# the fault must fail there on the groups' distance and leave the band's
# line as it was.
results=$flow/symbol_aligner/results
copy=$work/flow/symbol_aligner/results
if FAULT_LEVEL=symbol_aligner ODB=$results/6_final.odb FAULT_ODB=$copy/6_final.odb \
  openroad -exit -no_init -no_splash tests/faults/spare_island_removed.tcl \
  > $work/spare_group_island_removed.build.log 2>&1; then
  grep '^Remov' $work/spare_group_island_removed.build.log
  expect_failure spare_group_island_removed '^group_distance .*FAIL' sh scripts/spares/check_spares.sh \
    --level symbol_aligner --flow $work/flow --top-band apart
  grep '^band_distance' $work/spare_group_island_removed.log | sed 's/^/    /'
else
  echo "spare_group_island_removed: could not be planted in $results"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
