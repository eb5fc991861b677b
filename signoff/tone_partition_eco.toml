include = "signoff/tone_partition.limits.toml"
design = "designs/tone_partition_eco.json"

[files]
synth = "build/eco/flow/tone_partition/results/1_2_yosys.v"
odb = "build/eco/flow/tone_partition/results/6_final.odb"
gds = "build/eco/flow/tone_partition/results/6_final.gds"

# The ECO starts from the routed release database of the same make run.
[frozen]
start = "build/flow/tone_partition/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO's own cells (eco1_*) are new and change no release cell, so only
# the release cells that it removes are listed. Each drove only the old cones
# of the changed registers (their old kill and break terms, 43 gates) or the
# buffers on those cones' inputs (place8338, place8339), and drives nothing
# once the registers take the new cones. No release cell is resized.
except = [
  "_45622_",
  "_45623_",
  "_45624_",
  "_45625_",
  "_45626_",
  "_45627_",
  "_45628_",
  "_45629_",
  "_45630_",
  "_45631_",
  "_45632_",
  "_45634_",
  "_45635_",
  "_45636_",
  "_45638_",
  "_45639_",
  "_45640_",
  "_45641_",
  "_45643_",
  "_45644_",
  "_45645_",
  "_45647_",
  "_45652_",
  "_45671_",
  "_45674_",
  "_45677_",
  "_45680_",
  "_45683_",
  "_45686_",
  "_45690_",
  "_45694_",
  "_45697_",
  "_45700_",
  "_45703_",
  "_45706_",
  "_45709_",
  "_45712_",
  "_45715_",
  "_48037_",
  "_48038_",
  "_48039_",
  "_48040_",
  "_48041_",
  "place8339",
  "place8338"
]
reason = "release gates of the changed registers' old cones, which drive nothing after the ECO and are removed"

# Targets of the ECO, from its plan: 75 gates of the resynthesised cones, up
# to three buffers for the fanout of the new kill term and a margin of twelve
# for antenna diodes; 75 new nets, 20 rewired register inputs and about 90
# nets of removed gates routed again.
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "nets_rerouted"
max = 250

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
