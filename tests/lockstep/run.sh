#!/bin/sh
# Runs from the project root: release 2.0's partition RTL in lockstep with
# release 1.3's, with cell models written from the kit's Liberty.
reference=${LOCKSTEP_REFERENCE:-build/metal/src}
candidate=${LOCKSTEP_CANDIDATE:-build/power/src}
reference_patches=${LOCKSTEP_REFERENCE_PATCHES:-"eco/short_gap.patch eco/coef_updated.patch"}
candidate_patches=${LOCKSTEP_CANDIDATE_PATCHES:-"eco/short_gap.patch eco/coef_updated.patch eco/power.patch"}
work=${LOCKSTEP_WORK:-build/lockstep}
seeds=${LOCKSTEP_SEEDS:-1}
cycles=${LOCKSTEP_CYCLES:-600000}
cases=${LOCKSTEP_CASES:-workload,converge,window_sums,window_sums_w2,short_gap}
jobs=${LOCKSTEP_JOBS:-1}
plusargs=${LOCKSTEP_PLUSARGS:-}
first_fail=${LOCKSTEP_FIRST_FAIL:-}          # stop at the first failing seed
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "LOCKSTEP FAIL $*"
  exit 1
}

# SOURCE COPIES
# The copies are made by make only when missing, so that a fault planted in
# one survives. A copy older than its sources would compare the wrong RTL.
for side in reference candidate; do
  eval folder=\$$side
  eval patches=\$${side}_patches
  [ -f $folder/rtl/part/tone_partition.sv ] || fail "no $side RTL in $folder"
  for source in $patches rtl/lib rtl/part; do
    [ -e $source ] || fail "$source is missing for the $side copy"
    newer=$(find $source -type f -newer $folder/rtl/part/tone_partition.sv | head -n 1)
    if [ -n "$newer" ] && [ -z "$(find $folder/rtl -type f -newer $newer | head -n 1)" ]; then
      fail "$folder is older than $newer, make it again"
    fi
  done
done

# A patch that failed part-way leaves rejects and a copy that may still be
# release 1.3, which would pass.
rejects=$(find $reference $candidate -name '*.rej' | head -n 1)
[ -z "$rejects" ] || fail "a patch did not apply cleanly: $rejects"
case " $candidate_patches " in
  *" eco/power.patch "*)
    if diff -rq $reference/rtl $candidate/rtl > /dev/null; then
      fail "$candidate holds release 1.3's RTL, not release 2.0's"
    fi ;;
esac
echo "lockstep: release 1.3 from $reference, release 2.0 from $candidate"

# BUILD
mkdir -p $work
rm -rf $work/obj
if [ ! -s $work/cells.v ]; then
  yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
    write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 || fail "cell models not written, see $work/cells.log"
fi
python3 tests/lockstep/rename.py $reference/rtl r13_ $work/r13.sv || fail "release 1.3 RTL not renamed"
python3 tests/lockstep/rename.py $candidate/rtl r20_ $work/r20.sv || fail "release 2.0 RTL not renamed"

# The clock gates come from the scan check's own models, since Yosys writes
# no model from their state tables. Registers without a reset start from
# random values of their own in each copy (--x-initial unique).
start=$(date +%s)
verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
  --Mdir $work/obj --top-module tone_partition_lockstep_tb -o lockstep \
  $work/cells.v scripts/scan_shift/cells.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $work/r13.sv $work/r20.sv tests/lockstep/lockstep_tb.sv \
  > $work/build.log 2>&1
[ -x $work/obj/lockstep ] || fail "the testbench did not build, see $work/build.log"
echo "lockstep: built in $(( $(date +%s) - start )) s"

# RUNS
status=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  start=$(date +%s)
  $work/obj/lockstep +seed=$seed +cycles=$cycles +cases=$cases +verilator+seed+$seed +verilator+rand+reset+2 \
    $plusargs > $log 2>&1
  verdict=$(grep -m 1 -e '^LOCKSTEP PASS' -e '^LOCKSTEP FAIL' $log)
  grep '^LOCKSTEP' $log | grep -v -e '^LOCKSTEP PASS' -e '^LOCKSTEP FAIL'
  echo "lockstep: seed $seed ran $(( $(date +%s) - start )) s, log $log"
  case "$verdict" in
    "LOCKSTEP PASS") ;;
    "") echo "LOCKSTEP FAIL seed $seed ended without a verdict: $(tail -n 1 $log)"; status=1 ;;
    *) echo "$verdict"; status=1 ;;
  esac
  [ $status != 0 ] && [ -n "$first_fail" ] && break
done
[ $status = 0 ] && echo "LOCKSTEP PASS"
exit $status
