include = "signoff/tone_partition.limits.toml"
design = "designs/tone_partition_power.json"

# Release 2.0 is laid out again from its RTL by the release flow.
[files]
synth = "build/power/flow/tone_partition/results/1_2_yosys.v"
odb = "build/power/flow/tone_partition/results/6_final.odb"
gds = "build/power/flow/tone_partition/results/6_final.gds"

[frozen]
start = "build/metal/flow/tone_partition/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block outline and the top's layout stay, so the partition keeps release 1.3's outline, pins and pin order"

# Power targets, set before the first run: 10% below release 1.3's 53.07 mW
# at the same workload. The split figures are recorded.
[[goal]]
figure = "power_mw"
max = 47.7

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "internal_power_mw"

[[goal]]
figure = "switching_power_mw"

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "workload_energy_nj"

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
files = ["build/power/src/tb/aligner_tb_pkg.sv", "build/power/src/tb/tone_partition_chain_tb.sv"]
plusargs = ["+test=requests", "+test=symbols", "+test=resets", "+test=coef_updated"]


# Planted faults of release 2.0's power logic. The first two change no locked
# bench's verdict: a pilot register's clock gate opened on every tone of its
# line, and the held correction's group compare dropped. The third keeps the
# pending delays' clock gates closed during reset. The lockstep run against
# release 1.3's RTL catches each, the third after the power-on reset of seed
# 1, which starts release 2.0's synchronized reset low.
[[fault]]
patch = "tests/faults/power_gate_widened.patch"
command = "make lockstep"
says = "LOCKSTEP FAIL cycle"

[[fault]]
patch = "tests/faults/power_tag_dropped.patch"
command = "make lockstep"
says = "LOCKSTEP FAIL cycle"

[[fault]]
patch = "tests/faults/power_gate_reset_dropped.patch"
command = "make lockstep"
says = "LOCKSTEP FAIL cycle"
