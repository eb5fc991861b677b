include = "signoff/symbol_aligner.limits.toml"
design = "designs/symbol_aligner_broadcast.json"

# The top is release 2.0's layout with the functional ECO of the ring's
# broadcast writes, whose last stage puts an antenna diode beside the tone
# table's A_ADDR[5] and routes its net again. The partition is release
# 2.0's.
[files]
synth = "build/broadcast/flow/symbol_aligner/results/1_2_yosys.v"
odb = "build/broadcast/flow/symbol_aligner/results/6_final.odb"
gds = "build/broadcast/flow/symbol_aligner/results/6_final.gds"

# The start is release 2.0's top, whose database is release 1.3's. The ECO
# adds cells and reroutes their nets, and it removes the release gates of the
# changed registers' old cones, which the placement item counts. The list is
# the ECO stage's own (6_0_cells.txt of run b5), and the one release buffer
# that the sizing stage upsizes.
[frozen]
start = "build/power/flow/symbol_aligner/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["place3839", "place3840", "place3841", "_06928_", "_06934_",
  "_06935_", "_06936_", "_06970_", "_06971_", "_06972_", "_06973_",
  "_06982_", "_06984_", "_06985_", "_06986_", "_06988_", "_06989_",
  "_06990_", "_06991_", "_06992_", "place3800", "_07159_", "_07160_",
  "_07162_", "_07163_", "_07165_", "_07166_", "_07168_", "_07169_",
  "_07171_", "_07172_", "_07174_", "_07175_", "_07177_", "_07178_",
  "_07186_", "_07189_", "_07192_", "_07193_", "_07196_", "_07198_",
  "_07200_", "_07205_", "_07206_", "_07209_", "_07210_", "_07211_",
  "_07212_", "_07213_", "_07214_", "_07215_", "_07217_", "_07218_",
  "_07219_", "_07220_", "_07221_", "_07223_", "_07224_", "_07225_",
  "_07226_", "_07227_", "_07229_", "_07230_", "_07231_", "_07232_",
  "_07233_", "_07235_", "_07236_", "_07239_", "_07240_", "_07241_",
  "_07242_", "_07243_", "_07244_", "_07245_", "_07247_", "_07248_",
  "_07251_", "_07252_", "_07253_", "_07254_", "_07257_", "_07258_",
  "_07259_", "_07260_", "_07263_", "_07264_", "_07265_", "_07266_",
  "_07269_", "_07270_", "_07271_", "_07272_", "_07275_", "_07276_",
  "_07277_", "_07278_", "_07279_", "_07280_", "_07281_", "_07283_",
  "_07284_", "_07285_", "_07286_", "_07287_", "_07289_", "_07290_",
  "_07291_", "_07292_", "_07293_", "_07295_", "_07296_", "_07297_",
  "_07298_", "_07299_", "_07301_", "_07302_", "_07303_", "_07304_",
  "_07305_", "_07307_", "_07308_", "_07309_", "_07310_", "_07311_",
  "_07313_", "_07314_", "_07317_", "_07318_", "_07319_", "_07320_",
  "_07348_", "_07349_", "_07354_", "_07355_", "_07358_", "_07360_",
  "_07361_", "_07363_", "_07364_", "_07367_", "_07368_", "_07369_",
  "_07370_", "_07371_", "_07372_", "_07375_", "_07376_", "_07377_",
  "_07378_", "_07379_", "_07380_", "_07385_", "_07386_", "_07387_",
  "_07388_", "_07389_", "_07390_", "_07391_", "_07392_", "_07393_",
  "_07476_", "_07478_", "_07479_", "_08704_", "_08705_", "_08707_",
  "_08708_", "_08710_", "_08711_", "_08713_", "_08714_", "_08716_",
  "_08717_", "_08719_", "_08720_", "_08723_", "_08724_", "_08726_",
  "_08727_", "_08729_", "_08730_", "_08732_", "_08733_", "_08736_",
  "_08737_", "_08739_", "_08740_", "_08742_", "_08743_", "_08745_",
  "_08746_", "_08748_", "_08749_", "_11146_", "_11147_", "_11148_",
  "_11149_", "_11150_", "_11152_", "_11153_", "_11155_", "_11156_",
  "_11157_", "_11159_", "_11161_", "_11162_", "_11352_", "_11353_",
  "_11373_", "_11374_", "_11377_", "_11379_", "_11380_", "_11381_",
  "_11382_", "_11383_", "_11384_", "_11385_", "_11386_", "_11387_",
  "_11388_", "_11391_", "_11393_", "_11394_", "_11395_", "_11396_",
  "_11397_", "_11398_", "_11399_", "_11400_", "_11401_", "_11402_",
  "_11403_", "_11404_", "place3966", "place4015", "place4013", "place4014",
  "place4017", "place4034", "place4037", "place4036", "place4182",
  "place4202",
  "place4227"]
reason = "the ECO copies the new cone of each changed register of the ring bridge and removes the release gates of the old cones, which then drive nothing; the release buffer place4227 drives an SRAM data input that a rerouted neighbour took past its slew limit, so it is upsized in place and legalization moves it one row"

# Power targets of release 2.0, which the ECO keeps: the four partitions'
# own runs and the top's logic, 10% below release 1.3's 228.19 mW. The
# split figures are recorded.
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

# Targets of the ECO, set before the first sign-off run of run b6 (run b5 with
# its new cells upsized on the routed parasitics): the 335 cells of b5's
# stage (the copied cones, 30 fanout buffers and 10 antenna diodes) and the
# 1,021 nets that b5's sign-off counted as rerouted, where the stage had
# routed 843, each with a margin of about 8%. The antenna stage adds one
# diode, which sign-off's count leaves out, and reroutes its net and a few
# that the router patches.
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "nets_rerouted"
max = 1100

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

