#!/bin/sh
# Runs from the project root on a routed top's GDS. TOPMETAL2_GDS and
# TOPMETAL2_WORK come from mk/topmetal2.mk.
work=$TOPMETAL2_WORK
. tests/faults/common.sh

rm -rf $work
mkdir -p $work

# LINE BESIDE A STRAP
if klayout -b -r tests/faults/topmetal2_near_strap.py -rd input=$TOPMETAL2_GDS -rd output=$work/near_strap.gds \
  > $work/near_strap.build.log 2>&1 && grep -q '^Marker expected at' $work/near_strap.build.log; then
  where=$(sed -n 's/^Marker expected at //p' $work/near_strap.build.log)
  expect_failure near_strap "TM2.bR_wide at $where" bash scripts/topmetal2/topmetal2_rules.sh $work/near_strap.gds \
    symbol_aligner $work/near_strap_run
else
  echo "near_strap: could not be planted in $TOPMETAL2_GDS"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
