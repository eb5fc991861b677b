include = "signoff/symbol_aligner.limits.toml"
design = "designs/symbol_aligner_eco.json"

[files]
synth = "build/eco/flow/symbol_aligner/results/1_2_yosys.v"
odb = "build/spare/flow/symbol_aligner/results/6_final.odb"
gds = "build/spare/flow/symbol_aligner/results/6_final.gds"

# The top's own spare cells, put in by the same stage on release 1.1's
# routed top, which is the release's layout.
[frozen]
start = "build/eco/flow/symbol_aligner/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare*"]
reason = "spare cells for a metal-only fix after tape-out: inputs tied low, outputs unconnected, flip-flops on no clock net and no chain"

# Targets of the stage, set before its first run from the plan: 10 full
# islands of 12 cells and 16 reduced islands of 6, up to 10 reserved clock
# buffers and a margin of 14 for antenna diodes; 26 tie nets of about 380
# pins, each moving about one neighbouring net.
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "nets_rerouted"
max = 450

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
lef = "build/spare/flow/tone_partition/views/tone_partition.lef"
gds = "build/spare/flow/tone_partition/results/6_final.gds"
report = "build/signoff/tone_partition_spare/report.json"
lib = { slow = "build/spare/flow/tone_partition/views/tone_partition_slow.lib", typical = "build/spare/flow/tone_partition/views/tone_partition_typ.lib", fast = "build/spare/flow/tone_partition/views/tone_partition_fast.lib" }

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

# The patched bench on release 1.0's RTL: the short-gap runs must fail.
[[fault]]
patch = "tests/faults/eco_release_rtl.patch"
fails = "bench"
