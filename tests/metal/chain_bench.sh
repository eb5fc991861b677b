#!/bin/sh
# Runs from the project root: the partition chain bench on release 1.3's
# patched copy, with cell models written from the kit's Liberty.
src=${METAL_SRC:-build/metal/src}
work=${CHAIN_WORK:-build/metal/chain_bench}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
runs=${CHAIN_RUNS:-"requests symbols resets coef_updated"}
mkdir -p $work
rm -rf $work/obj

if [ ! -f $src/tb/tone_partition_chain_tb.sv ]; then
  echo "CHAIN BENCH FAIL: no patched bench in $src, run make metal-src"
  exit 1
fi

yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/cells.v" > $work/cells.log 2>&1 || {
  echo "CHAIN BENCH FAIL: cell models not written, see $work/cells.log"
  exit 1
}

# The clock gates come from the scan check's own models, since Yosys writes
# no model from their state tables.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL --Mdir $work/obj \
  --top-module tone_partition_chain_tb -o chain -I$src/tb \
  $work/cells.v scripts/scan_shift/cells.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $src/rtl/lib/*.sv $src/rtl/part/*.sv $src/tb/aligner_tb_pkg.sv $src/tb/tone_partition_chain_tb.sv \
  > $work/build.log 2>&1
if [ ! -x $work/obj/chain ]; then
  echo "CHAIN BENCH FAIL: the bench did not build, see $work/build.log"
  exit 1
fi

status=0
for run in $runs; do
  log=$work/$run.log
  $work/obj/chain +test=$run +period_ns=7.0765 > $log 2>&1
  last=$(grep -v '^- ' $log | grep -v '^ *$' | tail -n 1)
  if grep -q 'BENCH FAIL' $log || [ "$last" != "BENCH PASS" ]; then
    echo "CHAIN BENCH FAIL $run: $(grep -m1 'BENCH FAIL' $log || echo "$last")"
    status=1
  else
    echo "chain bench $run: BENCH PASS"
  fi
done
[ $status = 0 ] && echo "CHAIN BENCH PASS"
exit $status
