# Captiva-TEQ symbol aligner

The symbol aligner removes each line's residual timing offset from the FFT
output of a VDSL2 17a vectored group and applies a per-group complex
correction, so that the crosstalk canceller can combine tone k of all 32 lines
in one cycle. It learns the corrections by sign-LMS on sync symbols, steers
each line's delay from a pilot tone, and sends the sample-clock synthesizer
an NCO correction word every symbol. It is built in IHP SG13G2 at
141.312 MHz as four identical hardened partitions (`tone_partition`, eight
interleaved lines each) under a top level (`symbol_aligner`).

<img src="doc/images/symbol_aligner_antenna.png" width="160" alt="routed block of releases 2.1 and 2.2: top band at the north with the antenna diode's net in yellow over the tone table, four partitions below">

## Targets of release 2.2

Release 2.2 (antenna repair of the top) is the latest release. Its top is
release 2.1's, whose flow now ends with the antenna diode beside the tone
table's `A_ADDR[5]` that release 2.2 introduced, so the two releases ship
one top; its RTL and partition are release 2.1's. Its two configurations
are `tone_partition_power` (the partition, unchanged from release 2.0) and
`symbol_aligner_antenna`. Both ended in **SIGNOFF PASS** in run `tm2`, the
clean `make signoff` of commit `0b670a5` from a fresh clone with an empty
`build/` (12,488 s), and every figure in the table comes from that run
unless its row names another. `signoff run --release` then passed on
`symbol_aligner_antenna` on that run's build (1,369 s). Commit `0b670a5`
gave every top from release 1.0 on its own TopMetal2 straps in the channels
between partitions (`runs/topmetal2_spacing.rst`). The `COMPONENTS` and `NETS` of every
top's final DEF equal those that the flow of `df44cc1` built, and every
figure of the table is as in the clean run of `ee4803c`.

| target | limit | measured | source |
|---|---|---|---|
| latency, input to output register | at most 13 cycles | 12 | bench `test=workload` |
| latency spread over lines and tones | 0 | 0 | bench `test=workload` |
| cycles of one symbol's output | at most 35,328 | 32,768 | bench `test=workload` |
| partition setup, slow corner, 7.0765 ns | >= 0 | func +0.040 ns, shift +6.530 ns | sign-off |
| partition hold, fast corner, both modes | >= 0 | +0.058 ns | sign-off |
| top setup (slow) and hold (fast) at its level | >= 0 | setup +0.070 ns, hold +0.101 ns | sign-off |
| block setup, flat | >= 0 | func +0.024 ns, shift +14.07 ns | `make flat-timing` |
| block hold, flat, fast | >= 0 | +0.058 ns | `make flat-timing` |
| `scan_en` in shift, flat | >= 0 | setup +35.02 ns, hold +0.340 ns | `make flat-timing` |
| insertion in a partition, from its pin | at most 2.7 ns | 1.868 ns | `make clock-skew` |
| skew in a partition | at most 0.6 ns | 0.432 ns | `make clock-skew` |
| insertion from the block pin | at most 5.1 ns | 3.024 ns | `make clock-skew` |
| skew across the block | at most 0.8 ns | 0.639 ns | `make clock-skew` |
| mean register latency of the partition (the kept top is balanced to 1.486 ns) | within 0.05 ns | 1.4945 ns | partition views |
| scheduled offsets: 18 SRAM clock pins, and in each partition 14 `delay_c0` clock leaves and 13 of 35 gated register groups that lie 0.1 ns or more from the register mean | each at most 1.2 ns | SRAM pins 0.434 to 0.486 ns early; `delay_c0` leaves 0.188 to 0.228 ns late; gated groups 0.227 ns late to 0.142 ns early. Six of them close no check (`offset-closing`, open) | `doc/offset_table_power.rst` |
| hold buffers | under 10% of cell area at each level | partition 0.98%, top 0.81% | `make hold-area` |
| static IR drop, worst rail | partition 2.0%, top 1.0% (shares of 3%) | partition 0.359%, top 0.279% | `make ir-drop-part`, `make ir-drop-top` |
| partition utilization | 53% | 53.7% with spares | `make floorplan-final` |
| channels between partitions | at most 30 um | 26.46 um | `make floorplan-final` |
| outline, partition and block | at most 1,356,000 and 6,530,000 um2 | 1,355,248 and 6,528,356 um2 | sign-off `frozen` |
| DRC, LVS, antennas, router, both levels | clean | clean | sign-off |
| antennas into gates inside the partitions and SRAMs, top GDS, the kit's deck judged layer by layer | no net over 200, or over 220 where only the cumulative metal rule is broken (sign-off tool's notes on closing for IHP) | top: none; partition: 201.1 (coefficient bank 0 `A_DIN[0]`), which stands | `make antenna-strict` |
| TopMetal2 space beside a line wider than 5 um over a run of more than 50 um (TM2.bR, the kit's recommended rule), top GDS | at least 5.0 um | no place under 5.0 um in the top of any release; the channel straps stand 5.0 um from the pattern | `make topmetal2-tops` |
| scan chains | every flop on a chain | 8 chains of 447 to 449 flops a partition and 1,933 to 1,941 at the block on `clk_core`, 164 on `clk_ring`, 32 on `clk_afe`; shift through every chain passes | `make scan-shift` |
| spare field | release 1.2's plan, a free reset and `scan_en` load within 100 um of each partition island | partition: 32 full islands, all with their free loads; top: islands, groups and tie-offs as planned, the top band's distance open (`spare-field-top-band`) | `make spare-field-part`, `make spare-field-top` |
| top changed from release 2.1 | ports, pins, pin order, outline, placement, clock tree and logic kept; goals of 1 cell added and 10 nets rerouted | 0 cells counted, since the count leaves out the diode; 6 nets rerouted | sign-off `frozen`, `goals` |
| power, workload | partition at most 47.7 mW, block at most 207.0 mW | partition 38.70 mW, block 170.73 mW | sign-off |
| partition cells | about 19,000 | 31,726 synthesized, 25,449 logic cells placed | sign-off |
| coverage, lines and branches | 90% | top 99.3% and 98.6%, partition 100% and 100% | sign-off |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 100% and 95%, partition 93.3% and 85% | sign-off |

## Releases

Each release is described with its figures and pictures in the release
notes (`doc/releases.rst`), and each clean run in its run record.

| release | what changed | commit | clean run | verdict |
|---|---|---|---|---|
| 1.0 | the block from RTL to GDS at both levels, RTL frozen at `88ac742`; its partition's flow now ends with antenna diodes beside error bank 0's `A_ADDR[5]` and `A_ADDR[4]`, which releases 1.1 to 1.3 carry (`runs/antenna_strict.rst`) | `ff48a6e`, diodes since `12b244b` | `make signoff` from a fresh clone, 3,699 s (`runs/release_1_0.rst`) | SIGNOFF PASS at both levels, every own check passing, `signoff/pending` empty; `signoff run --release` passed |
| 1.1 | ECO 1: a short gap (interface specification, section Short gap) sets `STATUS.seq_error`; 2 cells added and 23 nets rerouted in the partition | `234ab83` | `make signoff` from a fresh clone, 7,772 s, runs e7 and te3 (`runs/eco_1_short_gap.rst`) | SIGNOFF PASS for both release 1.0 and both ECO configurations, `signoff/pending` empty; `signoff run --release` passed in runs e6 and te2 |
| 1.2 | spare cells for metal-only fixes: 385 in the partition, 221 at the top; no RTL, constraint or release cell changed | `0add466` | `make signoff` from a fresh clone of `dc347e6`, brought forward to `7d4bbcd` and `0add466`, 11,835 s (`runs/release_1_2_spares.rst`) | SIGNOFF PASS for all six configurations; the spare-field check of the top band open and listed; `signoff run --release` passed |
| 1.3 | the first metal-only fix: `STATUS.coef_updated` wired from ten spare cells on Metal1 to Metal5 | `e77ca89` | `make signoff` from a fresh clone, not brought forward, 7,693 s (`runs/release_1_3_metal.rst`) | SIGNOFF OPEN for both release 1.3 configurations on nets rerouted (43 against 40), listed; the clean run of `f76ec16` gave the same, with `make metal-timing` passing; `signoff run --release` not run |
| 2.0 | power recovery on a new base layout: 35 clock gates, one correction read per line and group, a tree of `sg13g2_buf_4` leaves with each gate behind a buffer, the spare field placed before the logic; partition 38.70 mW against 53.07 mW, block 170.71 mW against 228.19 mW | `f76ec16` | `make signoff` from a fresh clone, not brought forward, 7,496 s (`runs/release_2_0_power.rst`) | SIGNOFF PASS for both release 2.0 configurations and `signoff run --release` passed on both; in the same run releases 1.0 to 1.2 SIGNOFF PASS and release 1.3 OPEN on its listed goal; verdict line SIGNOFF OPEN, every failure listed |
| 2.1 | broadcast writes followed by an answered read of each partition, so that none is lost; `LINES` passed to the partitions; a functional ECO of the top (325 cells added, 245 removed), the partition kept; the ECO now ends with release 2.2's antenna diode beside the tone table's `A_ADDR[5]` | `02f4c70`, diode since `12b244b` | `make signoff` from a fresh clone, not brought forward, 9,990 s (`runs/release_2_1_broadcast.rst`) | SIGNOFF PASS for both release 2.1 configurations; in the same run releases 1.0 to 2.0 as in the clean run of `f76ec16`; verdict line SIGNOFF OPEN, every failure listed; `signoff run --release` passed on both on that run's build |
| 2.2 | antenna repair of release 2.1's top: one diode beside the tone table's `A_ADDR[5]`, whose net reached 246.3 against 200 in the stricter antenna deck; RTL, logic and partition kept. Release 2.1's flow now places that diode itself, so release 2.2's stage has no pin left and ships release 2.1's top | `ee4803c` | `make signoff` from a fresh clone, not brought forward, 13,412 s (`runs/antenna_strict.rst`) | SIGNOFF PASS for both release 2.2 configurations; in the same run releases 1.0 to 2.0 as in the clean run of `02f4c70`, and release 2.1 with its antenna net open and listed (`antenna-strict-r21`); verdict line SIGNOFF OPEN, every failure listed; `signoff run --release` passed on both on that run's build |

Run `tm2` (`make signoff` of `0b670a5` from a fresh clone, 12,488 s,
`runs/topmetal2_spacing.rst`) laid out every release's top again with the
top grid's own channel straps. In it all twelve sign-off configurations
of releases 1.0 to 2.2 ended in SIGNOFF PASS, release 1.3's included, and
`signoff run --release` passed on the seven tops on its build; the
partitions, unchanged, were not run with `--release` on it.

## Closed and open

Closed:
- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`),
  the constraint and floorplan notes, the integration notes
  (`doc/integration.rst`), the release notes (`doc/releases.rst`) and the
  offset tables (`doc/offset_table.rst` and `doc/offset_table_power.rst`,
  written by `make offset-doc` and `make power-offset-doc`).
- The bit-accurate reference model (`model/`) and its cases (`tests/cases/`).
- The RTL of both levels (`rtl/`), frozen at `88ac742`, and the
  self-checking testbenches (`tb/`): the block bench with nine runs, and a
  partition chain bench that sign-off runs as an extra bench of the
  partition.
- Constraints for `func` and `shift` at both levels (`constraints/`). In
  `shift` only `test_mode` is held, and `scan_en` is a timed input.
- Both levels from RTL to GDS and their hand-off views, read back by
  `make handoff-check` (release 1.0).
- ECO 1 for release 1.1, release 1.2's spare field and release 1.3's fix.
  The release notes list what each of them delivered.
- Release 2.1: its RTL patch (`eco/broadcast.patch`) and the bench's tests
  (`eco/broadcast_bench.patch`, `make bench-lines6`), each failing on
  release 2.0, the functional ECO of the top (`make broadcast`), its
  sign-off configuration, its own checks (`make broadcast-checks`) and its
  hand-off (`make handoff-broadcast`); the design review of the change
  (rows B1 to B10 and N1 to N7).
- Release 2.2: the antenna repair of the top (`make antenna-eco`), its
  sign-off configuration, release 2.1's own checks and the stricter antenna
  deck with its planted fault on the repaired top (`make antenna-checks`),
  and its hand-off (`make handoff-antenna`).
- Antenna diodes inside releases 1.0 and 2.1: the partition's flow ends with
  a diode beside error bank 0's `A_ADDR[5]` and `A_ADDR[4]`, spliced into
  its routed database with their two nets alone (`make eco-part`), and
  release 2.1's ECO ends with the diode beside the tone table's
  `A_ADDR[5]` (`make broadcast`). The stricter antenna deck runs on the
  partitions of releases 1.0 to 1.3 (`make antenna-strict-part` and its
  `-eco`, `-spare` and `-metal` forms) and on the tops of releases 2.1 and
  2.2, in their lanes of `make signoff` (`runs/antenna_strict.rst`).
- Release 2.0: its RTL patch (`eco/power.patch`), the lockstep run against
  release 1.3's RTL from a power-on reset with its three planted faults
  (`make lockstep`, `make lockstep-faults`), the partition's flow
  (`flow/tone_partition_power/`), both sign-off configurations, its own
  checks (`make power-checks`), its hand-off (`make handoff-power`) and the
  power split before and after (`runs/release_2_0_power.rst`).
- The unread-SRAM fault of the offset check is in `tests/faults/`
  (`unread_sram.tcl`, run by `make faults-layout`).
- The project's own checks, each seen to fail on a planted fault
  (`tests/faults/`): scan shift simulation through every chain, flat timing
  across the hierarchy (with `scan_en` in shift), skew and insertion, the
  offset table (its SRAM pins, and release 2.0's `delay_c0` leaves by
  `make power-offset-fault`), hold-buffer area, IR drop per level, the
  floorplan and scan check, the spare field at each level, the
  four-state simulation, the stricter antenna deck on the top's GDS and
  the TopMetal2 check (`make topmetal2-fault`).
- TopMetal2 spacing at the top (TM2.bR, known as
  `symbol_aligner_antenna:drc:rule/TM2.bR` and
  `symbol_aligner_broadcast:drc:rule/TM2.bR`): the top's grid puts a 6 um
  strap of each net that a channel between partitions lacks into that
  channel, 5.0 um or more from every other strap, so the grid generator adds
  none. In run `tm2` no top of releases 1.0 to 2.2 has a TopMetal2 space
  under the rule's 5.0 um (`make topmetal2-tops`, `runs/topmetal2_spacing.rst`).
- Release 1.3 on release 1.0's partition with its antenna diodes: the
  partition counts 40 nets rerouted against the goal of 40, and both
  release 1.3 configurations ended in SIGNOFF PASS in run `tm2`
  (`runs/release_1_3_metal.rst` for the fix).

`signoff/pending` lists these misses:

| key | miss | figure |
|---|---|---|
| `spare-field-top-band` | release 1.2, top band: largest distance from a band cell to the nearest spare of each full-island type | 209.2 um (flip-flop) to 230.8 um (tie) against 200 um, after three attempts |
| `offset-closing` | release 2.0 partition, kept by releases 2.1 and 2.2: scheduled flip-flop groups that close no check | 6 of 14 `delay_c0` leaves and 13 scheduled gated groups: one leaf 0.188 ns late, four gated groups 0.100 to 0.227 ns late and one 0.107 ns early; all within 1.2 ns |

Open:
- `ID` reads the same in releases 2.0 to 2.2, so software cannot tell from
  the ring whether a broadcast's done answer means that every partition has
  it (design review, B9). After a ring reset that meets a held bank access,
  the first request waits up to a symbol for its answer (B10), as in every
  release.
- The block bench's twelve runs take 66 to 89 s together on a loaded
  machine, over sign-off's 40 s (release 2.0's took 62 s). The `LINES` = 6
  build runs only the block bench's `fewer_lines` test, outside sign-off,
  coverage and mutants. In the ring-reset sweep of `resets_min`, only the
  table word 0 half catches a broadcast left without its reads; the
  broadcast half sees the same outcome either way.
- The frozen table of release 2.1's top lists the 245 gates that run b5's
  ECO removed and the buffer that the sizing stage upsized by name, so a
  change of the ECO's inputs must write the list again.
- The offset check of release 2.0's partition, which releases 2.1 and 2.2
  keep, now also measures its `delay_c0` clock leaves and gated register
  groups. Six of them lie 0.1 ns or more from the register mean while
  closing no check: the leaf `clkbuf_tone_capture_410205` (0.188 ns late)
  and the gated groups of `u_regs.u_pilot_tone_gate`,
  `u_regs.u_amplitude_gate`, `u_pilot.g_pilot[7]`, `u_pilot.g_pilot[3]`
  (0.100 to 0.227 ns late, where the flow aimed them 0.1 ns early) and
  `u_ref_words.u_next_gate` (0.107 ns early). They are the step
  `offset-closing`, listed in `signoff/pending`; reducing them needs a new
  clock tree in the partition. `doc/offset_table_power.rst` lists them.
- Antennas into SRAM gates (`runs/antenna_strict.rst`). Sign-off's DRC
  reads SRAMs and partitions as black boxes, the router leaves out the
  SRAM's own Metal2 behind a pin, and the kit's deck as shipped lets a
  driver joined at Metal5 protect every layer, so only the project's run of
  the deck with a diode counted from the layer that joins it sees these
  nets. The three nets that it found over the limit, two in release 1.0's
  partition (248.8 and 223.2) and one at release 2.1's top (246.3), now
  have diodes placed by those releases' own flows. Nets over the kit's 200
  that stand only by the allowance of 220 remain: 200.3 in the partitions
  of releases 1.0 to 1.3, 201.1 in the partition of releases 2.0 to 2.2
  and 211.9 at release 2.0's top. Diodes go only beside the pins that the
  deck found, not beside every SRAM input before global routing, as the
  sign-off tool's notes on closing advise for new layouts.
- Release 1.0's top, whose layout releases 1.1 to 1.3 keep, was laid out
  against the partition's timing views from before its antenna diodes,
  which differ from the final views by up to 0.5 ps on some arcs; sign-off
  and the project's checks time it with the final views.
- Run `tm2`, the clean `make signoff` of `0b670a5`, ended SIGNOFF OPEN,
  not PASS, though all twelve sign-off configurations passed: the
  release 1.2 top band's spare distance, which the spare-field checks of
  releases 1.2 to 2.2 all read, since releases 2.0 to 2.2 keep release
  1.3's top band, and `offset-closing` of releases 2.0 to 2.2, both listed
  in `signoff/pending`.
- Release 2.0 was not downsized after routing (design review, P7): the
  power goals were met with 9.0 mW (partition) and 36.3 mW (block) to
  spare. Of the savings expected before the runs, gating gave 6.32 of
  6.95 mW, the correction read 1.13 of 2.70 mW (the correction register's
  own gate still opens on 93% of a symbol's cycles) and the tree 7.58 of
  10.14 mW (run r6, power split in `runs/release_2_0_power.rst`). The
  split after the changes is of development run r6 (38.62 mW), not of the
  clean run (38.70 mW).
- The interface specification leaves undefined the value of a tone outside
  a symbol in the 13 cycles after an updating symbol, which release 1.3 and
  release 2.0 give differently (interface specification, section Release
  2.0). The lockstep run leaves that case out unless asked
  (`+outside_tail`).
- The locked patches of releases 1.1 and 1.3 (`eco/short_gap.patch`,
  `eco/coef_updated.patch`) still count the short gap in idle cycles in
  their comments on `write_tail` and `SHORT_GAP` and in one sentence of the
  bench notes. Their code counts every cycle after the last tone, as the
  interface specification (section Short gap) does.
- Release 1.3, spare field: with p16's nine used cells, the distance from
  the band to the nearest free spare grows to 356 um for the MUX2 near the
  north pin gap. The spare-field check holds the field as placed
  (189.1 um) and reports the free-spare distance without a limit.
- Release 1.2, top band: the largest distance from a band cell to the
  nearest spare of each full-island type is 209.2 um (flip-flop) to
  230.8 um (tie cell) against the plan's 200 um, after three attempts
  (`signoff/pending`, `runs/release_1_2_spares.rst`). A flip-flop needs a
  run of 37 free sites, of which the routed top band has about 400, and an
  eleventh full island would pass the top's 1.5% budget.
- Release 1.2, free loads: the partition's reset and `scan_en` nets are
  nearly all at 8 loads (414 of 416 `scan_en` nets), so most islands
  record the same few nets, up to 1,019 um (reset) and 991 um (`scan_en`)
  away, and islands that record one net share its free pins. A fix
  that uses several spare flip-flops must count them again (integration
  notes, section Metal-only fixes). Antennas and hold of release 1.3's new
  wires, metal fill and the slack of paths that a spare 200 um away would
  serve are left to release 1.3's own sign-off.
- Weak points of the ECO's bench: after each gap only group 127 of every
  line is read back over the ring and compared with the model, not every C
  and ESUM entry. Reading all 8,192 entries over the ring takes about 7 s of
  run time for each check, far past the runs' time limit, and copies of the
  banks kept by a `bind` on the macros are refused by sign-off's design
  check as a bench that reaches inside the design. The terms formed around
  a `WINDOW` write are read back rather than predicted.
- The partition is 38% above its cell estimate. The excess is in the
  datapath shared by all lines, so `LINES` = 6 would save only about 3% and
  the block would carry 24 lines instead of 32. `LINES` stays at 8
  (`runs/partition_first_synthesis.rst`).
- Five partition mutants survive. Each is argued in `tb/README.rst` to change
  no behaviour at the partition's ports under the interface specification.
  Mutant 100 is caught only by the partition chain bench, which sign-off does
  not count at a release.
- The GDS of each level has filler cells but no metal density fill, and the
  kit's density rules were not run. Crosstalk, electromigration and dynamic
  IR drop were not checked (integration notes).
- Sign-off's IR drop at the top is fed over all its TopMetal2 pin shapes.
  The own check (`make ir-checks`) feeds the straps at their ends only and
  draws each partition's measured power at its pins, which is the harder
  case.

## Using it

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), KLayout, Verilator, Icarus Verilog, and Python 3 with
NumPy and pytest. Only the IHP SG13G2 kit is used.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest (and GNU time where it is missing), then `make -j ci` |
| `make -j ci` | model checks of release 1.0 and of the patched model, sign-off lock, design, bench, coverage and mutants at both levels for release 1.0, for the ECO, for release 1.3 and for release 2.0 (each with its planted faults), the block bench of release 2.1 with its coverage and mutants and its `LINES` = 6 run, the short-gap proof and its fault run, the four-state simulation, the lockstep run of release 2.0 against release 1.3 and its faults, the partition of release 1.0 and of release 2.0 through placement with their checks, `signoff --early` on both levels, on the ECO's partition netlist, with release 1.2's partition configuration, on release 1.3's reference netlist and on release 2.0's placed partition, the floorplan check and the planted faults that need only the placed partition. The nine bench runs go side by side with two lanes of the other steps, each step's log in `build/ci/`, and a table of verdicts and times ends the run. 1,308 s at `6f176f4` from a clean clone with an empty HOME, alone on the 15-core machine (3,400 s at `21ab433` beside a `make signoff` run that loaded it) |
| `make final-part`, `make final-top` | each level to GDS with its ECO (the top builds the partition and its views first); the partition's ECO ends with its antenna diodes and writes the views that the top is laid out against (`views_layout`) before them |
| `make signoff` | 12,488 s at `0b670a5` (run `tm2`): every release from a clean checkout: both levels to GDS, then ECO 1, release 1.2's spare stage and release 1.3's metal fix one after another, release 2.0's partition beside them and its top once release 1.3 is built, then release 2.1's ECO of the top and release 2.2's antenna repair of it, and, as soon as each release is built, its sign-off runs and its own checks in a lane of their own (`build/signoff-run/` holds each step's log and verdict). It ends with a table of the steps and a verdict line: PASS, OPEN when every failure is listed in `signoff/pending` or is a sign-off run that ended open (exit 0, the open items printed), or FAIL. Outside CI |
| `make handoff`, `make handoff-check` | the hand-off views of release 1.0 in `build/handoff/`, of release 1.1 in `build/handoff/release_1_1/`, of release 1.2 in `build/handoff/release_1_2/` and of release 1.3 in `build/handoff/release_1_3/` and of releases 2.0 to 2.2 in `build/handoff/release_2_0/`, `build/handoff/release_2_1/` and `build/handoff/release_2_2/` (with a spare list for each level, which marks the used spares from release 1.3 on), each with its manifest, and their read-back |
| `make scan-shift`, `make timing-checks`, `make ir-checks`, `make floorplan-final`, `make faults-layout` | the own checks on the routed levels |
| `make scan-timing-part STAGE=6_final`, `make scan-timing-top STAGE=6_final` | shift-mode timing of `scan_en`, the lockup latches and the hops between segments |
| `make cases` | regenerates `tests/cases/` from the model |
| `make eco1` | release 1.1: the patched synthesis, the functional ECO on the routed release partition, its views, and the top's GDS merged again |
| `make signoff-part-eco`, `make signoff-top-eco`, `make eco-checks` | the ECO's sign-off at each level and the own checks on the ECO'd block |
| `make eco-proof`, `make eco-proof-fault` | the proof that the tag compare of `write_tail` changes no reachable state of the patched RTL (a hand-made mutant that drops it survives every bench run), and its failure on release 1.0's RTL |
| `make eco1-image` | the ECO'd partition's picture with the ECO's cells in red |
| `make spare` | release 1.2: the spare stage on the routed release 1.1 partition, its views, and the stage on the routed release 1.1 top with the new partition merged |
| `make signoff-part-spare`, `make signoff-top-spare`, `make spare-checks` | release 1.2's sign-off at each level and the own checks on the release 1.2 block, the spare-field check and the scan faults included |
| `make spare-field-part`, `make spare-field-top`, `make spare-field-top-band`, `make spare-field-fault`, `make spare-scan-faults` | the spare field against the plan (count, area, tie-off, outputs, distances, free loads), one step a level and one for the top band's distance (`make spare-field` runs all three), and the planted faults of the spare-field and scan checks |
| `make leaf-spread TIMING_FLOW=build/spare/flow` | clock arrival spread inside each leaf and over each level's flip-flops, a report for metal-only fixes |
| `make spare-image` | both levels' pictures with the spare islands in red |
| `make metal` | release 1.3: the metal-only fix on the routed release 1.2 partition, its views, and the top merged again with its chain list rewritten |
| `make metal-synth-part` | release 1.3's reference netlist, the patched RTL through the release synthesis |
| `make signoff-part-metal`, `make signoff-top-metal`, `make metal-checks`, `make metal-timing` | release 1.3's sign-off at each level, the own checks on the release 1.3 block, and the fix's paths, taps and clock leaf against release 1.2 at both corners and modes |
| `make power` | release 2.0: the partition laid out again from the patched copy (`make power-src`), its views, and the top merged again |
| `make signoff-part-power`, `make signoff-top-power`, `make power-checks`, `make power-offset-doc` | release 2.0's sign-off at each level, its own checks, and its offset table (`doc/offset_table_power.rst`) |
| `make broadcast` | release 2.1: the patched top synthesized, and the functional ECO on release 2.0's routed top, ending with the antenna diode beside the tone table's `A_ADDR[5]` (`make broadcast-src` makes the patched copy) |
| `make signoff-top-broadcast`, `make broadcast-checks`, `make bench-top-broadcast`, `make bench-lines6` | release 2.1's sign-off of the top, its own checks, its bench with coverage and mutants, and the block bench built and run at `LINES` = 6 |
| `make antenna-eco` | release 2.2: the antenna diodes on release 2.1's routed top, beside the pins in `ANTENNA_ECO_PINS`, their nets routed again, report and GDS; the list is empty, since release 2.1's flow places its diode, and the stage hands on release 2.1's top |
| `make signoff-top-antenna`, `make antenna-checks`, `make antenna-image`, `make antenna-image-part` | release 2.2's sign-off of the top, its own checks (release 2.1's and the antenna deck), the top's picture with the diode's net in yellow, and release 1.0's partition with its diodes in red and their nets in yellow |
| `make topmetal2-tops`, `make topmetal2-fault` | the kit's TopMetal2 table with its recommended rule, and TM2.bR measured on the one layer, on the GDS of every release's top (`make topmetal2-top` and its `-eco`, `-spare`, `-metal`, `-power`, `-broadcast` and `-antenna` forms for one), and its planted fault (a 2 um line 3 um beside a strap of release 1.0's top) |
| `make antenna-strict`, `make antenna-strict-fault`, `make antenna-strict-r21`, `make antenna-strict-part` (and `-eco`, `-spare`, `-metal`) | the kit's antenna deck, judged layer by layer, on release 2.2's top GDS with the partitions and SRAMs in it (`ANTENNA_GDS` for another), its planted fault (every top diode removed), the deck on release 2.1's top, and on the partition GDS of releases 1.0 to 1.3 with their SRAMs |
| `make handoff-broadcast`, `make handoff-broadcast-check` | release 2.1's hand-off views in `build/handoff/release_2_1/` and their read-back |
| `make handoff-antenna`, `make handoff-antenna-check` | release 2.2's hand-off views in `build/handoff/release_2_2/` and their read-back |
| `make lockstep`, `make lockstep-faults`, `make lockstep-sweep` | release 2.0's partition RTL against release 1.3's, cycle by cycle, its planted faults, and a longer sweep of seeds |
| `make power-estimate STAGE=4_cts`, `make power-latency STAGE=4_cts` | an early power estimate and the mean register clock arrival of a placed release 2.0 stage |
| `make metal-chain-bench` | the partition chain bench's runs on release 1.3's patched copy, the test of the bit's planted faults |
| `make metal-image` | the release 1.3 partition with the used spares in red and the fix's wires in yellow |

`build/` holds every result and may be a link to a cache folder. A stage is
run again when the content of the scripts and settings that it reads
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/lib`, `rtl/part`, `rtl/top` | wrappers of kit cells and SRAMs, the partition, the top |
| `tb/` | the testbenches |
| `model/`, `tests/` | reference model, replay cases, four-state simulation, planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile`, `mk/` | the implementation flow, its hooks, the hand-off and the check targets |
| `scripts/` | the own checks: floorplan, scan shift, timing, IR drop |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/`, `runs/` | specification, notes, offset table and run records |
