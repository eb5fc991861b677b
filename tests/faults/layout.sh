#!/bin/sh
# Runs from the project root once both levels are routed. These faults need
# the routed databases, so they run with the sign-off checks and not in CI.
# FAULTS_FLOW and FAULTS_WORK can point it at other routed results and
# another work folder.
flow=${FAULTS_FLOW:-build/flow}
work=${FAULTS_WORK:-build/checks/faults_layout}
. tests/faults/common.sh

rm -rf $work
mkdir -p $work

# TIMING CHECKS
# The database faults are planted in the routed partition. Flat timing needs
# the top's routed results as well.
routed=$flow/tone_partition/results/6_final.odb
for fault in late_sram_clock:offsets:'offset u_coef_bank.*FAIL' \
  unread_sram:offsets:'path u_error_bank.*no read setup path.*FAIL' \
  late_register_clock:skew:'tone_partition insertion .*FAIL' \
  more_hold_cells:hold:'tone_partition hold area .*FAIL'; do
  name=${fault%%:*}
  check=${fault#*:}
  says=${check#*:}
  check=${check%%:*}
  if ODB=$routed FAULT_ODB=$work/$name.odb openroad -exit -no_init tests/faults/$name.tcl > $work/$name.build.log 2>&1; then
    expect_failure $name "$says" python3 scripts/timing/timing.py $check --level tone_partition \
      --flow $flow --odb $work/$name.odb --out $work/$name
  else
    echo "$name: could not be planted in $routed"
    missed=$((missed + 1))
  fi
done

# ANTENNA SPLICE
# A release cell that moved in the antenna stage's result stops the splice.
results=$flow/tone_partition/results
if FAULT_IN=$results/6_1_eco_antenna.odb FAULT_OUT=$work/splice_moved_cell.odb \
  openroad -python -exit -no_splash tests/faults/splice_moved_cell.py > $work/splice_moved_cell.build.log 2>&1; then
  SPLICE_START=$results/6_1_eco.odb SPLICE_ECO=$work/splice_moved_cell.odb \
    SPLICE_NETS=$results/6_1_eco_antenna_nets.txt SPLICE_OUT=$work/splice_moved_cell_out.odb \
    expect_failure splice_moved_cell 'SPLICE: release cell .* changed' \
    openroad -python -exit -no_splash flow/scripts/eco/antenna_splice.py
else
  echo "splice_moved_cell: could not be planted in $results/6_1_eco_antenna.odb"
  missed=$((missed + 1))
fi

mkdir -p $work/short_core_period
cp -r constraints $work/short_core_period/constraints
if patch -s -p1 -d $work/short_core_period < tests/faults/short_core_period.patch; then
  expect_failure short_core_period 'setup func slow .*FAIL' python3 scripts/timing/timing.py flat \
    --flow $flow --constraints $work/short_core_period/constraints --out $work/short_core_period
else
  echo "short_core_period: patch does not apply"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
