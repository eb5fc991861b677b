#!/bin/sh
# Runs from the project root, on rtl/ or the RTL folder given.
# FOURSTATE_DEFINES adds defines, -DCOEF_UPDATED for release 1.3's RTL.
rtl=${1:-rtl}
work=${FOURSTATE_WORK:-build/checks/fourstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $work
rm -f $work/fourstate.vvp $work/fourstate.log

# The SRAM models need FUNCTIONAL, because their timing view has no data path
# in Icarus. Icarus warns about every ifnone arc of the cell models and about
# part selects in always_comb, and neither matters here.
iverilog -g2012 -DFUNCTIONAL $FOURSTATE_DEFINES -s fourstate_tb -o $work/fourstate.vvp \
  tests/fourstate/fourstate_tb.sv \
  $rtl/lib/*.sv $rtl/part/*.sv $rtl/top/*.sv \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  2>&1 | grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' | sort -u

if [ ! -f $work/fourstate.vvp ]; then
  echo "FOURSTATE FAIL: the RTL did not compile"
  exit 1
fi

vvp -n $work/fourstate.vvp | tee $work/fourstate.log
grep -q '^FOURSTATE PASS' $work/fourstate.log
