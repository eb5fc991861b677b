#!/bin/sh
# Runs from the project root, on the placed partition database or the one given.
# A fault must fail its check with the line that names it, and a fault that
# cannot be planted counts as missed.
odb=${1:-build/flow/tone_partition/results/3_place.odb}
work=build/checks/faults
missed=0

expect_failure() {
  name=$1
  says=$2
  shift 2
  if "$@" > $work/$name.log 2>&1; then
    echo "$name: fault missed, the check passed"
    missed=$((missed + 1))
  elif grep -q -e "$says" $work/$name.log; then
    echo "$name: fault caught"
    grep -e "$says" $work/$name.log | head -4 | sed 's/^/    /'
  else
    echo "$name: failed without naming the fault, see $work/$name.log"
    missed=$((missed + 1))
  fi
}

rm -rf $work
mkdir -p $work

# FOUR-STATE SIMULATION
cp -r rtl $work/rtl
if patch -s -p1 -d $work < tests/faults/nco_valid_reset.patch; then
  FOURSTATE_WORK=$work/fourstate expect_failure nco_valid_reset 'unknown nco_valid' \
    tests/fourstate/run.sh $work/rtl
else
  echo "nco_valid_reset: patch does not apply"
  missed=$((missed + 1))
fi

# FLOORPLAN CHECK
for fault in flip_sram:'sram coef0 .*FAIL' move_pin:'wrong edge tin_valid'; do
  name=${fault%%:*}
  if ODB=$odb FAULT_ODB=$work/$name.odb openroad -exit -no_init tests/faults/$name.tcl > $work/$name.build.log 2>&1; then
    ODB=$work/$name.odb expect_failure $name "${fault#*:}" openroad -exit -no_init scripts/check_floorplan.tcl
  else
    echo "$name: could not be planted in $odb"
    missed=$((missed + 1))
  fi
done

[ $missed -eq 0 ]
