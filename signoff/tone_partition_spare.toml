include = "signoff/tone_partition.limits.toml"
design = "designs/tone_partition_eco.json"

[files]
synth = "build/eco/flow/tone_partition/results/1_2_yosys.v"
odb = "build/spare/flow/tone_partition/results/6_final.odb"
gds = "build/spare/flow/tone_partition/results/6_final.gds"

# Release 1.2 is release 1.1 with spare cells put in by a stage on its routed
# database, so equivalence is against release 1.1's resynthesised netlist.
[frozen]
start = "build/eco/flow/tone_partition/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare*"]
reason = "spare cells for a metal-only fix after tape-out: inputs tied low, outputs unconnected, flip-flops on no clock net and no chain"

# Targets of the stage, set before its first sign-off run from the plan: 32
# full islands of 12 cells (a 10 by 3 grid and one at each pin gap, ties
# included), up to 32 reserved clock buffers and a margin of 24 for antenna
# diodes; 32 tie nets of about 830 pins, each pin moving at most about one
# neighbouring net, as the ECO of release 1.1 did.
[[goal]]
figure = "cells_added"
max = 440

[[goal]]
figure = "nets_rerouted"
max = 600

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
files = ["tb/aligner_tb_pkg.sv", "tb/tone_partition_chain_tb.sv"]
plusargs = ["+test=requests", "+test=symbols", "+test=resets"]

# The patched bench on release 1.0's RTL: the short-gap runs must fail.
[[fault]]
patch = "tests/faults/eco_release_rtl.patch"
fails = "bench"
