include = "signoff/symbol_aligner.limits.toml"
design = "designs/symbol_aligner_broadcast.json"

# The top is release 2.1's. Release 2.2 added an antenna diode beside the
# tone table's A_ADDR[5]; release 2.1's flow now ends with that diode, so
# this release's stage has no pin left and hands release 2.1's top on as it
# is. The RTL and the partition are release 2.1's.
[files]
synth = "build/broadcast/flow/symbol_aligner/results/1_2_yosys.v"
odb = "build/antenna/flow/symbol_aligner/results/6_final.odb"
gds = "build/antenna/flow/symbol_aligner/results/6_final.gds"

# The start is release 2.1's ECO database before its antenna stage, which is
# release 2.1's top as first built: the change is the antenna stage.
[frozen]
start = "build/broadcast/flow/symbol_aligner/results/6_1_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

# Power targets of release 2.0, which releases 2.1 and 2.2 keep: the four
# partitions' own runs and the top's logic, 10% below release 1.3's
# 228.19 mW. The split figures are recorded.
[[goal]]
figure = "power_mw"
max = 207.0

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

# Targets of the repair, set before its first sign-off run from the stage's
# own count: the one diode, and its net with the six that the router patched,
# with a margin of three. Sign-off's count of cells added leaves out the
# diode.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 10

[[mode]]
name = "func"
sdc = ["constraints/symbol_aligner.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/symbol_aligner.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "tone_partition"
lef = "build/power/flow/tone_partition/views/tone_partition.lef"
gds = "build/power/flow/tone_partition/results/6_final.gds"
report = "build/signoff/tone_partition_power/report.json"
lib = { slow = "build/power/flow/tone_partition/views/tone_partition_slow.lib", typical = "build/power/flow/tone_partition/views/tone_partition_typ.lib", fast = "build/power/flow/tone_partition/views/tone_partition_fast.lib" }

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
scheme = "other"
from = ["rst_core_n"]
to = ["u_part0.rst_core_n", "u_part1.rst_core_n", "u_part2.rst_core_n", "u_part3.rst_core_n"]
modes = ["func"]
reason = "each partition releases the raw core reset through its own two-flop synchronizer, which the partition's own run checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_nco_crossing.acknowledge", "u_nco_crossing.request", "u_reg_bridge.acknowledge", "u_ring_node.request"]
reason = "request and acknowledge levels of the ring and NCO handshakes, each received through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_afe_reset.u_second", "u_core_reset.u_second", "u_ring_reset.u_second"]
reason = "a domain's released reset clears the far end of each shared handshake only through that end's own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer_error", "u_reg_bridge.answer_rdata", "u_ring_node.request_write", "u_ring_node.request_wdata", "u_ring_node.request_address", "u_nco_crossing.held_word"]
reason = "held data of the ring and NCO handshakes, stable from before the request or acknowledge level that announces it until that level is answered"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_afe_n"]
modes = ["func"]
reason = "each raw reset reaches only the two-flop synchronizers of the domains that it clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "rst_afe_n"]
modes = ["shift"]
reason = "in scan test the reset synchronizers are bypassed, so the reset ports drive the flops directly"

