# Captiva-TEQ symbol aligner

The symbol aligner removes each line's residual timing offset from the FFT
output of a VDSL2 17a vectored group and applies a per-group complex
correction, so that the crosstalk canceller can combine tone k of all 32 lines
in one cycle. It learns the corrections by sign-LMS on sync symbols, steers
each line's delay from a pilot tone, and sends the sample-clock synthesizer
an NCO correction word every symbol. It is built in IHP SG13G2 at
141.312 MHz as four identical hardened partitions (`tone_partition`, eight
interleaved lines each) under a top level (`symbol_aligner`).

<img src="doc/images/symbol_aligner_placed.png" width="160" alt="placed block: top band and four partitions">

**Status: the partition is routed to GDS and its sign-off run is open on
three items; the top is placed; nothing is signed off.** The figures below
come from commit `a0b18d7` (RTL of `88ac742`, bench of `c0636f8`). The
top's clock tree, routing and sign-off run are the next stage of work, and
every open check of both levels is listed in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| latency, input to output register | at most 13 cycles | 12 | bench `test=workload` |
| latency spread over lines and tones | 0 | 0 | bench `test=workload` |
| cycles of one symbol's output | at most 35,328 | 32,768 | bench `test=workload` |
| partition setup, slow corner, 7.0765 ns, both modes | >= 0 | +0.029 ns | p29 sign-off |
| partition hold, fast corner, both modes | >= 0 | +0.021 ns | p29 sign-off |
| partition clock insertion from its pin | at most 2.7 ns | 2.02 ns | p29 sign-off |
| partition skew at the registers | at most 0.6 ns | 0.32 ns | p29 sign-off |
| partition hold buffers | under 10% of cell area | 0.5% (158 cells, 2,580 um2) | p28 |
| partition static IR drop, each rail | 2.0% (its share of 3%) | 0.054% | p29 sign-off |
| partition DRC, LVS, antennas, router | clean | clean | p29 sign-off |
| top setup, slow corner | WNS >= 0 (signed off routed) | +0.41 ns placed, on partition views | t6 |
| top hold, fast corner | >= 0 | -0.69 ns placed, before hold repair | t6 |
| partition utilization | 53% | 52.8% routed | p29 sign-off |
| channels between partitions | at most 30 um | 26.46 um | t6 |
| block aspect (height over width) | about 2 | 2.07 (1749.12 x 3628.80 um) | t6 |
| partition cells (buffers and ties apart) | about 19,000 | 26,188 | p9 |
| top cells of its own | about 12,000 | 7,560 | t5 |
| block skew and insertion, top hold buffers, top IR drop | item 9 of the requirements | not measured yet | open |
| coverage, lines and branches | 90% | top 99.3% and 98.4%, partition 100% and 100% | `make bench bench-part` |
| mutants caught, all and control | 85% of 30, 70% of 20 | top 100% and 100%, partition 93.3% and 80% | `make bench bench-part` |

The partition's routed figures come from a whole `signoff run` on run p29
(`runs/partition_signoff.rst`), which ends in `SIGNOFF OPEN`: 26 checks pass,
and two stay open on listed items, the unstitched scan ports and one SRAM
output pin at 66.2 fF against its 64 fF limit.
The top's figures at placement use estimated parasitics and ideal clocks on
partition views written from the partition's clock-tree database, so they are
estimates until the top is routed.

## Closed and open

Closed at this commit:
- The specification (`doc/spec.rst`), the interface specification
  (`doc/interface.rst`), the design review table (`doc/design_review.rst`)
  and the constraint notes (`doc/constraints.rst`).
- The bit-accurate reference model (`model/`) and its cases (`tests/cases/`).
- The RTL of both levels (`rtl/`) and the self-checking testbench (`tb/`):
  nine runs pass in about 20 s, with coverage and mutants passing.
- Constraints for `func` and `shift` at both levels (`constraints/`), passing
  `signoff run --early` on each level.
- Both levels synthesized, floorplanned and placed on the designed floorplan
  (`flow/`, `runs/`), with the floorplan and scan check (`scripts/`).
- The partition's clock tree, routing, filler cells and GDS (`make
  final-part`), with zero router and antenna violations.

Open:
- The top's clock tree, routing and GDS, scan stitching with lockup latches,
  scheduled SRAM clock offsets and the offset table, the partition's abstract
  from its routed database, metal density fill, and the whole sign-off run in
  both modes at the top. On the partition: scan stitching and the SRAM
  output pin over its capacitance limit.
- The partition is 38% above its cell estimate. The excess is in the
  datapath shared by all lines, so `LINES` = 6 would save only about 3% and
  the block would carry 24 lines instead of 32. `LINES` stays at 8
  (`runs/partition_first_synthesis.rst`).
- Six partition mutants survive. Each is argued in `tb/README.rst` to change
  no behaviour at the block's ports under the interface specification; one
  of them (the cycle in which a held bank access is served) would need a
  stricter rule in the specification to be caught.

## Using it

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(`read_slang` built in), Verilator, Icarus Verilog, and Python 3 with NumPy
and pytest. Only the IHP SG13G2 kit is used.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs pytest, then `make ci` |
| `make ci` | model checks, sign-off lock, design, bench, coverage and mutants at both levels, the four-state simulation, the partition through placement with its checks, `signoff --early` on both levels, the floorplan check and its planted faults |
| `make place-part`, `make place-top` | the flow of each level to placement |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/lib`, `rtl/part`, `rtl/top` | wrappers of kit cells and SRAMs, the partition, the top |
| `tb/` | the testbench |
| `model/`, `tests/` | reference model, replay cases, four-state simulation, planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile`, `mk/` | the implementation flow and its hooks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/`, `runs/` | specification, notes and run records |
