#!/bin/sh
# Runs from the project root on release 1.3's RTL, build/metal/src/rtl or the
# folder given. FAULTS_WORK can point it at another work folder.
rtl=${1:-build/metal/src/rtl}
work=${FAULTS_WORK:-build/metal/checks/fourstate_fault}
. tests/faults/common.sh

rm -rf $work
mkdir -p $work
cp -r $rtl $work/rtl

if patch -d $work -p1 -s --no-backup-if-mismatch < tests/faults/fourstate_flag_unknown.patch; then
  FOURSTATE_DEFINES=-DCOEF_UPDATED FOURSTATE_WORK=$work/sim expect_failure fourstate_flag_unknown \
    'STATUS.coef_updated = x' bash tests/fourstate/run.sh $work/rtl
else
  echo "fourstate_flag_unknown: could not be planted in $rtl"
  missed=$((missed + 1))
fi

[ $missed -eq 0 ]
