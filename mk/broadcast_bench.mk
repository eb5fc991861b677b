# RELEASE 2.1 BENCH WITH FEWER LINES
# Sign-off builds the block bench at the default LINES = 8 only. This build
# runs the bench's fewer_lines test with LINES = 6 in the bench and the
# design. The bench takes LINES as its own top parameter (-G). It leaves the
# design's parameters alone, so the design's top is compiled from a copy
# whose default is rewritten, and the partitions get LINES only from the top.

BENCH_LINES ?= 6
BENCH_LINES_SRC ?= $(BROADCAST_SRC)
BENCH_LINES_WORK ?= build/broadcast/bench_lines$(BENCH_LINES)
bench_lines_sram = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench_lines_top = $(filter-out %/symbol_aligner.sv,$(wildcard $(BENCH_LINES_SRC)/rtl/top/*.sv))

.PHONY: bench-lines6
bench-lines6: $(if $(filter $(BROADCAST_SRC),$(BENCH_LINES_SRC)),broadcast-src)
	rm -rf $(BENCH_LINES_WORK)
	mkdir -p $(BENCH_LINES_WORK)
	sed 's/^  parameter int LINES = 8$$/  parameter int LINES = $(BENCH_LINES)/' \
	  $(BENCH_LINES_SRC)/rtl/top/symbol_aligner.sv > $(BENCH_LINES_WORK)/symbol_aligner.sv
	@grep -q '^  parameter int LINES = $(BENCH_LINES)$$' $(BENCH_LINES_WORK)/symbol_aligner.sv || \
	  { echo "BENCH FAIL: the default of LINES in $(BENCH_LINES_SRC)/rtl/top/symbol_aligner.sv was not found"; exit 1; }

# Cell models from Liberty, and the clock gate from the scan check's models
	yosys -q -p "read_liberty -ignore_miss_func $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $(BENCH_LINES_WORK)/cells.v" > $(BENCH_LINES_WORK)/cells.log 2>&1
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --Mdir $(BENCH_LINES_WORK)/obj --top-module symbol_aligner_tb -GLINES=$(BENCH_LINES) -o bench \
	  $(BENCH_LINES_WORK)/cells.v scripts/scan_shift/cells.v \
	  $(bench_lines_sram)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(bench_lines_sram)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(bench_lines_sram)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(bench_lines_sram)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  $(BENCH_LINES_SRC)/rtl/lib/*.sv $(BENCH_LINES_SRC)/rtl/part/*.sv \
	  $(bench_lines_top) $(BENCH_LINES_WORK)/symbol_aligner.sv \
	  $(BENCH_LINES_SRC)/tb/aligner_tb_pkg.sv $(BENCH_LINES_SRC)/tb/symbol_aligner_tb.sv \
	  > $(BENCH_LINES_WORK)/build.log 2>&1 || \
	  { echo "BENCH FAIL: the bench did not build, see $(BENCH_LINES_WORK)/build.log"; exit 1; }

# The run passes only with BENCH PASS as its last line and no BENCH FAIL.
	@log=$(BENCH_LINES_WORK)/fewer_lines.log; \
	$(BENCH_LINES_WORK)/obj/bench +test=fewer_lines +period_ns=7.0765 > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	if grep -q 'BENCH FAIL' $$log || [ "$$last" != "BENCH PASS" ]; then \
	  grep 'BENCH FAIL' $$log | head -n 20; \
	  echo "BENCH FAIL fewer_lines at LINES = $(BENCH_LINES) on $(BENCH_LINES_SRC), see $$log"; \
	  exit 1; \
	fi; \
	echo "fewer_lines at LINES = $(BENCH_LINES) on $(BENCH_LINES_SRC): BENCH PASS"
