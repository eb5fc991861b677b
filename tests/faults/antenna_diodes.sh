#!/bin/sh
# Runs from the project root on a routed top's GDS. ANTENNA_GDS,
# ANTENNA_WORK and ANTENNA_STAND come from mk/antenna.mk.
work=$ANTENNA_WORK
. tests/faults/common.sh

rm -rf $work
mkdir -p $work

# TOP DIODES REMOVED
if klayout -b -r tests/faults/remove_diodes.py -rd input=$ANTENNA_GDS -rd output=$work/no_diodes.gds \
  > $work/no_diodes.build.log 2>&1 && grep -q '^Removed [1-9]' $work/no_diodes.build.log; then
  expect_failure no_diodes ', FAIL$' bash scripts/antenna/strict_antenna.sh $work/no_diodes.gds \
    symbol_aligner $work/no_diodes_run --stand $ANTENNA_STAND
else
  echo "no_diodes: could not be planted in $ANTENNA_GDS"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
