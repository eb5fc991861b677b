include = "signoff/tone_partition.limits.toml"
design = "designs/tone_partition_metal.json"

# Release 1.3's RTL through the release synthesis is the reference of
# equivalence. The layout itself is release 1.2's, rewired on metal.
[files]
synth = "build/metal/flow/reference/results/1_2_yosys.v"
odb = "build/metal/flow/tone_partition/results/6_final.odb"
gds = "build/metal/flow/tone_partition/results/6_final.gds"

[frozen]
start = "build/spare/flow/tone_partition/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_p16_ff"]
reason = "the spare flip-flop that holds STATUS.coef_updated joins a clk_core leaf; no clock buffer is used or changed"

# Targets of the fix, set before its first sign-off run: no cell changes at
# all, and the 24 nets that the script cuts, joins or creates (10 new nets,
# 12 tapped nets and 2 tie nets), with a margin of 16 for neighbours that
# the router moves.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/tone_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tone_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, which the bench instantiates around this partition
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, transparent while the clock is low, end each scan segment so that a hop between segments has half a shift period of hold"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "raw core reset, released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizer is bypassed, so the reset port drives the flops directly"

[[timing.port]]
name = "tin*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tout*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tin*"
modes = ["shift"]
input_ns = [0.0, 10.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tout*"
modes = ["shift"]
output_ns = [0.0, 10.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 75.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 35.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[extra_bench]]
top = "tone_partition_chain_tb"
files = ["build/metal/src/tb/aligner_tb_pkg.sv", "build/metal/src/tb/tone_partition_chain_tb.sv"]
plusargs = ["+test=requests", "+test=symbols", "+test=resets", "+test=coef_updated"]

# Release 1.2's RTL under the patched benches: the runs that expect the bit
# set must fail.
[[fault]]
patch = "tests/faults/metal_release_rtl.patch"
fails = "bench"

# Three wrong equations of the bit. The chain bench's coef_updated run
# catches each, and sign-off runs that bench only for coverage and mutants,
# where a failing run is an error and not a failed item, so the own runner
# of the chain bench is the test.
[[fault]]
patch = "tests/faults/metal_set_before_kill.patch"
command = "make metal-chain-bench"
says = "CHAIN BENCH FAIL coef_updated"

[[fault]]
patch = "tests/faults/metal_set_any_write.patch"
command = "make metal-chain-bench"
says = "CHAIN BENCH FAIL coef_updated"

[[fault]]
patch = "tests/faults/metal_clear_wins.patch"
command = "make metal-chain-bench"
says = "CHAIN BENCH FAIL coef_updated"
