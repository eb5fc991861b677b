Releases
========

The symbol aligner is released as one layout that later releases change in
place. Release 1.0 is built from RTL to GDS at both levels. Releases 1.1 to
1.3 are scripted stages on the routed database of the release before them,
release 2.0 lays the partition out again on a new base, and releases 2.1
and 2.2 are scripted stages on its routed top. Any change of RTL, model or
bench is a patch in ``eco/`` that make
applies to a copy, so that make still rebuilds each earlier release from its
own sources. A release is a commit and one clean ``make signoff`` from a
fresh clone of it with an empty ``build/``, and every figure below is given
with that run. Releases 1.0 and 2.1 were later given antenna diodes inside
their own flows, which the releases built on them carry (section Antenna
diodes in releases 1.0 and 2.1).

Release 1.0
-----------

Release 1.0 is commit ``ff48a6e``, and its RTL is frozen at ``88ac742``. The
repository carries no tag for it. One clean ``make signoff`` at ``ff48a6e``,
from a fresh clone with an empty ``build/`` on 8 threads, ended in SIGNOFF
PASS for ``tone_partition`` (30 checks passed) and for ``symbol_aligner``
(31 passed), with every own check passing and ``signoff/pending`` empty.
``signoff run --release`` then passed on both levels, and ``make handoff``
wrote the hand-off views and read them back (run record of release 1.0).

The figures of that run against the targets:

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - target
     - limit
     - release 1.0
     - source
   * - latency, input to output register
     - at most 13 cycles
     - 12
     - bench ``test=workload``
   * - latency spread over lines and tones
     - 0
     - 0
     - bench ``test=workload``
   * - cycles of one symbol's output
     - at most 35,328
     - 32,768
     - bench ``test=workload``
   * - partition setup, slow corner, 7.0765 ns, both modes
     - >= 0
     - +0.051 ns
     - sign-off
   * - partition hold, slow and fast corners, both modes
     - >= 0
     - +0.057 ns
     - sign-off
   * - top setup and hold at its level, both modes
     - >= 0
     - setup +0.286 ns, hold +0.103 ns
     - sign-off
   * - block setup, flat, both modes
     - >= 0
     - func +0.057 ns, shift +14.05 ns
     - ``make flat-timing``
   * - block hold, flat, slow and fast, both modes
     - >= 0
     - +0.057 ns
     - ``make flat-timing``
   * - ``scan_en`` in shift, flat
     - >= 0
     - setup +35.08 ns, hold +0.339 ns
     - ``make flat-timing``
   * - insertion in a partition, from its pin
     - at most 2.7 ns
     - 1.56 to 1.66 ns
     - ``make clock-skew``
   * - skew in a partition
     - at most 0.6 ns
     - 0.23 ns
     - ``make clock-skew``
   * - insertion from the block pin
     - at most 5.1 ns
     - 2.81 ns
     - ``make clock-skew``
   * - skew across the block
     - at most 0.8 ns
     - 0.43 ns
     - ``make clock-skew``
   * - scheduled offsets (18 SRAM clock pins)
     - each at most 1.2 ns
     - 0.42 to 0.49 ns early, each closing its input hold
     - offset table
   * - hold buffers
     - under 10% of cell area at each level
     - partition 0.48%, top 0.82%
     - ``make hold-area``
   * - static IR drop, worst rail
     - partition 2.0%, top 1.0% (shares of 3%)
     - partition 0.185%, top 0.279%
     - ``make ir-checks``
   * - partition utilization
     - 53%
     - 52.9%
     - ``make floorplan-final``
   * - channels between partitions
     - at most 30 um
     - 26.46 um
     - ``make floorplan-final``
   * - outline, partition and block
     - at most 1,356,000 and 6,530,000 um2
     - 1,355,248 and 6,528,356 um2 (block 1,799.04 x 3,628.80 um, aspect
       2.02)
     - sign-off
   * - DRC, LVS, antennas, router, both levels
     - clean
     - clean
     - sign-off
   * - scan chains
     - every flop on a chain
     - 8 chains of 1,805 to 1,812 flops on ``clk_core``, 164 on
       ``clk_ring``, 32 on ``clk_afe``
     - ``make scan-shift``
   * - power, workload
     -
     - partition 53.0 mW, block 228.1 mW (the partitions' own runs
       included)
     - sign-off
   * - partition cells (buffers and ties apart)
     - about 19,000
     - 26,188
     - run p9
   * - top cells of its own
     - about 12,000
     - 7,560
     - run t5
   * - coverage, lines and branches
     - 90%
     - top 99.3% and 98.4%, partition 100% and 100%
     - sign-off
   * - mutants caught, all and control
     - 85% of 30, 70% of 20
     - top 100% and 100%, partition 93.3% and 85% (80% by the block bench
       alone)
     - sign-off

What release 1.0 delivered:

* Both levels from RTL to GDS: scan stitching (chains 0 to 7 through the
  four partitions and back to the top's flops, chains 8 and 9 on
  ``clk_ring`` and ``clk_afe``, lockup latches on their segments' leaves),
  built trees for ``scan_en`` and ``test_mode``, clock trees with scheduled
  SRAM clock offsets, routing, antenna repair, an ECO at sign-off's
  capacitance on each level, filler cells and GDS (``make final-top``).
  The partition's ECO now ends with two antenna diodes beside SRAM address
  pins (section Antenna diodes in releases 1.0 and 2.1).
* The hand-off views of both levels (``make handoff``): GDS, LEF, Liberty
  at three corners, netlist, SPEF at three corners and stand-alone SDC for
  both modes and three corners, with a manifest, read back by
  ``make handoff-check``.

Release 1.1: ECO 1, short gap between symbols
----------------------------------------------

Release 1.1 adds to release 1.0 a functional ECO, made on the routed release
layout. A start fewer than 16 cycles (idle, or carrying tones outside a
symbol) after a good symbol sets ``STATUS.seq_error`` and drops that symbol's
late bank writes, so every output stays defined (interface specification,
section Short gap). The ECO finds the one release net that every changed
register reads (the inverted ``in_symbol`` of the kill and break terms) and
puts a new AND gate with the short-gap term in front of its loads. That takes
two cells and 23 rerouted nets. The first patch copied the changed cones and
needed 83 cells and 306 rerouted nets against the goal of 250.

The clean run at commit ``234ab83`` (run record of ECO 1) rebuilt and
signed off release 1.0, applied the ECO and ended in SIGNOFF PASS for
``tone_partition_eco`` and ``symbol_aligner_eco``, with every own check
passing on the ECO'd block. ``make handoff`` wrote release 1.1's views
beside release 1.0's. The short-gap runs pass on the ECO and fail on release
1.0's RTL. ``signoff run --release`` passed on both ECO configurations in
runs e6 and te2, on the same configurations and patch. The figures below
come from the clean run at ``234ab83``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 25 15

   * - figure
     - release 1.0
     - release 1.1
     - source
   * - cells added, removed, resized, moved in the partition
     -
     - 2 (goal at most 90), 0, 0, 0
     - sign-off ``frozen``
   * - nets rerouted in the partition
     -
     - 23 (goal at most 250)
     - sign-off ``frozen``
   * - cells added and nets rerouted at the top
     -
     - 0 and 0 (goals 0)
     - sign-off ``frozen``
   * - partition setup, slow, both modes
     - +0.0509 ns
     - +0.0509 ns
     - sign-off
   * - partition hold, fast, both modes
     - +0.0575 ns
     - +0.0578 ns
     - sign-off
   * - top setup, slow, func
     - +0.286 ns
     - +0.286 ns
     - sign-off
   * - top hold, fast
     - +0.103 ns
     - +0.103 ns
     - sign-off
   * - power, workload, partition and block
     - 53.04 and 228.07 mW
     - 53.06 and 228.14 mW
     - sign-off
   * - mutants caught, partition and top, all and control
     - 93.3% and 85%, 100% and 100%
     - the same
     - sign-off

.. image:: images/tone_partition_eco1.png
   :width: 60%

The ECO'd partition, with the ECO's two cells in red in the east half of the
logic band, near its north row of SRAMs (``make eco1-image``, from the clean
run's database).

What release 1.1 delivered:

* The patch of the RTL, model and bench in ``eco/``, applied by make to a
  copy under ``build/eco/src``. Release 1.0's ``rtl/``, ``tb/`` and
  ``model/`` are unchanged.
* The case ``tests/cases/short_gap``, and three bench runs (``short_gap``,
  ``short_gap_sweep``, ``short_gap_cases``) that fail on release 1.0's RTL
  (``tests/faults/eco_release_rtl.patch``, run by sign-off's ``faults``
  check).
* The scripted functional ECO on the routed release partition
  (``flow/scripts/eco/``). It patches the one release net that the changed
  registers have in common and copies cones only where that leaves a
  register wrong.
* The top merged again and timed with the ECO'd views.
* The ECO configurations ``signoff/*_eco.toml`` with frozen tables and
  goals, both signed off with ``signoff/pending`` empty, and the own checks
  on the ECO'd block (``make eco-checks``).
* The proof that the tag compare of ``write_tail`` changes no reachable
  state (``make eco-proof``).
* Release 1.1's hand-off views, the review cases E1 to E6 (design review),
  and the interface specification's section Short gap.

Release 1.2: spare cells for metal-only fixes
---------------------------------------------

Release 1.2 is built on release 1.1. It adds a field of spare cells to the
routed release 1.1 layouts of both levels, so that a logic fault found after
tape-out can be fixed on metal alone, and changes no RTL, constraint or
release cell (run record of release 1.2, floorplan notes, section Spare
cells, and integration notes, section Metal-only fixes). The partition has
32 full islands on a 10 by 3 grid over its logic band and in its two pin
gaps. A full island holds a flip-flop, two inverters, NAND2, NOR2, NAND3,
AOI21, OAI21, MUX2, XNOR2, BUF4 and a tie. The top has 10 full islands over
its band and 16 reduced ones beside its port buffers and channel repeaters.
Every spare input is tied low.

The spare-field check (``make spare-field``) passes in the partition, where
every cell is within 189.1 um of each spare type, and for the top's
port-buffer and repeater groups (92.2 um). It fails in the top band, where
the largest distance is 209.2 um to a flip-flop and 230.8 um to a tie cell
against 200 um. That miss is listed in ``signoff/pending``.

One clean ``make signoff`` from a fresh clone of ``dc347e6`` with an empty
``build/`` rebuilt and signed off releases 1.0 and 1.1 and then built
release 1.2, in 11,835 s on 8 threads beside other runs. Its clone was
brought forward twice while it ran, each time before the step that reads
the change:

* to ``7d4bbcd`` (the stage's extraction in a session of its own) before its
  release 1.2 stage
* to ``0add466`` (the record rows of the release 1.2 configurations, from
  the ``--record`` runs on the same databases of the development build)
  before its release 1.2 sign-off runs

It ended in SIGNOFF PASS for ``tone_partition``, ``symbol_aligner``,
``tone_partition_eco``, ``symbol_aligner_eco``, ``tone_partition_spare``
(32 checks passed) and ``symbol_aligner_spare`` (33 passed). Every own check
passed except the spare-field check at the top, so ``make signoff`` exits
non-zero on that one listed item. ``make handoff`` and ``make handoff-check``
then passed for all three releases, and ``signoff run --release`` passed on
both release 1.2 configurations on that run's build. Release 1.2 is
``0add466`` and that run. It carries no tag. The figures below come from
that run, and the run record of release 1.2 gives how the stage got there.
The clean ``make signoff`` of ``e77ca89`` gave SIGNOFF PASS for both release
1.2 configurations again, with the same listed spare-field miss.

.. list-table::
   :header-rows: 1
   :widths: 34 20 30 16

   * - figure
     - release 1.1
     - release 1.2
     - source
   * - cells added, removed, resized, moved in the partition
     - 2, 0, 0, 0
     - 385, 0, 0, 0 (goal at most 440)
     - sign-off ``frozen``
   * - nets rerouted in the partition
     - 23
     - 157 (goal at most 600)
     - sign-off ``frozen``
   * - cells added and nets rerouted at the top
     - 0 and 0
     - 221 (goal at most 250) and 62 (goal at most 450)
     - sign-off ``frozen``
   * - spare area, partition and top
     -
     - 5,472 um2 (1.07%) and 2,707 um2 (1.46%), at most 1.5%
     - ``make spare-field``
   * - largest distance to each spare type: partition, top band, top groups
     -
     - 189.1 um, 230.8 um (open), 92.2 um; limits 200, 200 and 100 um
     - ``make spare-field``
   * - partition utilization
     - 52.9%
     - 53.5% with spares, 52.9% without
     - ``make floorplan-final``
   * - partition setup, slow, both modes
     - +0.0509 ns
     - +0.0506 ns
     - sign-off
   * - partition hold, fast, both modes
     - +0.0578 ns
     - +0.0585 ns
     - sign-off
   * - top setup, slow, func
     - +0.286 ns
     - +0.289 ns
     - sign-off
   * - top hold, fast
     - +0.103 ns
     - +0.103 ns
     - sign-off
   * - power, workload, partition and block
     - 53.06 and 228.14 mW
     - 53.06 mW and 228.14 mW
     - sign-off

.. image:: images/tone_partition_spares.png
   :width: 60%

The release 1.2 partition with its 32 spare islands in red
(``make spare-image``).

What release 1.2 delivered:

* The spare stage on the routed release 1.1 databases of both levels
  (``make spare``). It lays the islands out by query, anchors each on a run
  of free sites, ties every input low, routes the tie nets incrementally,
  extracts them and routes a net again where extraction leaves it in
  pieces, repairs antennas and refills.
* The release 1.2 sign-off configurations ``signoff/*_spare.toml``, with
  frozen tables against release 1.1 and goals on cells added and nets
  rerouted.
* Every own check on the release 1.2 block (``make spare-checks``). The
  scan check takes a flip-flop as an unused spare only when its clock is on
  a tie net and its output unloaded, and ``make spare-scan-faults`` shows a
  used spare and an unchained functional flip-flop failing it.
* The spare-field check (``make spare-field``) and its planted fault, a
  partition copy without a south-row island (``make spare-field-fault``).
* The spare list of each level in the hand-off
  (``build/handoff/release_1_2``) and the clock leaf spreads
  (``make leaf-spread``).
* The review cases S1, S2 and M1 to M6 (design review).

Each full island records the nearest free clock leaf of every clock, and
each clock has a full island within 20 um of one of its free leaves
(``clk_core`` t04, ``clk_ring`` t05, ``clk_afe`` t08).

Release 1.3: the correction-update flag
---------------------------------------

Release 1.3 is the first metal-only fix. It is built on release 1.2 and is
not signed off: both release 1.3 configurations end SIGNOFF OPEN on one
listed goal. Release 1.3 adds bit 2 of each partition's ``STATUS``
(``coef_updated``). The bit is set by every correction write of the updater
and while init runs, and cleared by writing 1, so that software can tell
that a read of many corrections straddled an update (interface
specification, section Correction-update flag).

The fix is a scripted stage on the routed release 1.2 partition
(``make metal``, ``flow/scripts/eco/metal_fix.tcl``). It finds the nets that
it taps from named registers, counts their loads, and wires ten spare cells
of islands p16 and p31 on Metal1 to Metal5. No cell is added, removed,
resized or moved, and no antenna diode is used. The flag joins chain 5 and
takes its clock, reset and scan enable from free loads of its island. The
top's layout is release 1.2's, merged again with the new partition.

One clean ``make signoff`` of commit ``e77ca89``, from a fresh clone with an
empty ``build/`` and not brought forward, built and checked all four
releases in 7,693 s, with its lanes side by side on this 15-core machine.
It ended in SIGNOFF PASS for ``tone_partition`` (30 checks passed),
``symbol_aligner`` (31), ``tone_partition_eco`` (32),
``symbol_aligner_eco`` (33), ``tone_partition_spare`` (32) and
``symbol_aligner_spare`` (33). It ended in SIGNOFF OPEN for
``tone_partition_metal`` (31 passed, open on the goal on nets rerouted, 43
against 40) and ``symbol_aligner_metal`` (32 passed, open on ``levels``
because its partition is open).

Every own check passed except two. The spare-field check of the top band
failed at releases 1.2 and 1.3, which is listed. The fix's timing report
(``make metal-timing``) failed because the release 1.3 lane pointed its
release 1.2 input at release 1.3's results. That was fixed at ``08decc8``,
and the same step, run again on that clean run's build, passed with the
figures below. The run's verdict line was therefore SIGNOFF FAIL.
``make handoff`` and ``make handoff-check`` passed for all four releases,
with the ten used spares marked in release 1.3's spare list.
``signoff run --release`` cannot pass on release 1.3 while an item is open,
so it was not run.

The nets-rerouted goal stays open after four runs that tested four causes
(``signoff/pending``, run record of release 1.3). Besides the fix's own 24
nets, the detailed router rewrites about 19 nets all over the partition,
clock trunks among them. The figures below come from the clean run at
``e77ca89`` and equal those of run m5 on the development build.

.. list-table::
   :header-rows: 1
   :widths: 30 20 34 16

   * - figure
     - release 1.2
     - release 1.3 (clean run at ``e77ca89``)
     - source
   * - cells added, removed, resized, moved in the partition
     - 385, 0, 0, 0
     - 0, 0, 0, 0 (goals 0)
     - sign-off ``frozen``
   * - nets rerouted in the partition
     - 157
     - 43 (goal at most 40, open): 24 of the fix, 19 rewritten by the router
     - sign-off ``frozen``
   * - spares used
     -
     - 10 (9 in p16, the MUX2 of p31)
     - ``make spare-field``
   * - tapped nets, most loads after the fix
     -
     - 8 (write data bit 2; clock leaf 6, reset 5, scan enable kept at 8)
     - ``metal_taps.csv``
   * - partition setup, slow, func
     - +0.0506 ns
     - +0.0508 ns
     - sign-off
   * - partition hold, fast
     - +0.0585 ns
     - +0.0586 ns
     - sign-off
   * - top setup and hold
     - +0.289 ns, +0.103 ns
     - +0.289 ns, +0.103 ns
     - sign-off
   * - slack into the flag, setup and hold
     -
     - +1.349 ns, +0.301 ns
     - ``make metal-timing``
   * - skew added to the flag's leaf, slow and fast
     -
     - 0.002 ns and 0.001 ns; no other sink moved more than 0.010 ns
     - ``make metal-timing``
   * - scan chain 5, partition and block
     - 416 and 1,812
     - 417 and 1,816
     - ``make scan-shift``
   * - power, workload, partition and block
     - 53.06 and 228.14 mW
     - 53.07 and 228.19 mW
     - sign-off

.. image:: images/tone_partition_metal.png
   :width: 60%

The release 1.3 partition with the ten used spares in red (island p16 in
the east half of the band, the MUX2 of p31 in the north pin gap) and the 24
nets that the fix routed in yellow (``make metal-image``).

What release 1.3 delivered:

* The patch of the RTL, model and both benches in ``eco/`` on top of the
  short-gap patch, applied by make to a copy under ``build/metal/src``.
* The chain bench's run ``coef_updated`` with stated edges, and the block
  bench's reads of partition 0's ``STATUS`` before accesses to partitions 1
  to 3.
* The planted faults of release 1.2's RTL (sign-off ``faults``, bench) and
  of three wrong equations of the bit (sign-off ``faults``, through the
  chain bench's own runner, ``make metal-chain-bench``).
* The reference netlist of the patched RTL (``make metal-synth-part``).
* The metal-only stage on the routed release 1.2 partition (``make metal``).
  It finds its taps by query, counts their loads, cuts the used inputs from
  the tie nets, joins the flag to chain 5 and routes with jumpers only.
* The top merged again with an unchanged layout and its chain list
  rewritten.
* The configurations ``signoff/*_metal.toml`` with frozen tables (base
  layers and the top's netlist included) and goals.
* The own checks on the release 1.3 block (``make metal-checks``), with the
  four-state run reading every partition's new bit, the spare-field check
  counting used spares by connectivity, and their planted faults.
* The fix's timing against release 1.2 (``make metal-timing``).
* Release 1.3's hand-off with used spares marked.
* The review cases R1 to R6 (design review), the interface specification's
  section Correction-update flag, and the ``SYNCS`` workaround for release
  1.2 parts (integration notes).

Release 2.0: power recovery
---------------------------

Release 2.0 lays the partition out again from RTL to draw less power at
release 1.3's function, on a new base layout. Its figures come from the
clean ``make signoff`` of commit ``f76ec16`` (run record of release 2.0),
which gave SIGNOFF PASS for both release 2.0 configurations, and
``signoff run --release`` passed on both on that run's build. The spare
distance of the kept top's band stays open, as in release 1.2.

* RTL. One patch, ``eco/power.patch``, on top of the two released patches:
  35 clock gates on register groups that load rarely, and one correction
  read per line and group in a good symbol (``eco/README.rst``). The gates
  of groups with a reset also open while the reset is asserted. The locked
  benches pass unchanged at both levels, coverage is 100%, mutants reach
  93.3% and 85% in the partition, and the lockstep run against release
  1.3's RTL passes from a power-on reset and fails on its three planted
  faults.
* Layout. Release 1.0's outline, pins, pin order and SRAM places. The spare
  field of release 1.2's plan is placed before the logic, with a free reset
  and ``scan_en`` load within 100 um of every island. The tree has
  ``sg13g2_buf_4`` leaves and an ``sg13g2_buf_16`` trunk without dummy
  loads. The small gated groups hang on the built tree, each gate driving
  its leaves through a buffer. Partition skew is 0.432 ns, and the mean
  register latency of the views is within 0.05 ns of what the kept top is
  balanced to.
* Timing. Partition setup +0.040 ns at the slow corner and hold +0.058 ns
  at the fast corner; top setup +0.426 ns. Flat timing of the block passes
  in both modes.
* Power. 38.70 mW a partition against release 1.3's 53.07 mW and the goal
  of 47.7 mW, and 170.71 mW for the block against 228.19 mW and the goal of
  207.0 mW.

.. image:: images/tone_partition_power.png
   :width: 480
   :alt: release 2.0 partition, routed

Release 2.1: broadcast writes and LINES
---------------------------------------

Release 2.1 mends two faults of release 2.0 at the top, by a functional ECO
on release 2.0's routed top. The partition is release 2.0's in every layer.
Its figures come from the clean ``make signoff`` of commit ``02f4c70`` (run
record of release 2.1), which gave SIGNOFF PASS for both release 2.1
configurations: top setup +0.070 ns and hold +0.101 ns, flat func setup
+0.024 ns, block skew 0.639 ns and 170.73 mW for the block. Its own checks
passed but ``offset-closing`` of the kept partition and the spare distance
of the kept top band, both listed. ``signoff run --release`` then passed on
both configurations on that run's build.

* Broadcast writes. A partition holds one broadcast of each kind until it
  can serve it, and release 2.0 answered a ring broadcast as soon as it left
  the top, so a second broadcast replaced the first in every partition: all
  but the last broadcast bank write of a symbol, and broadcast register
  writes during init, were lost. Each broadcast that a ring access causes is
  now followed by an answered read of each partition, which that partition
  serves only after the broadcast, and the ring is answered after partition
  3's read (interface specification, section Register space).
* ``LINES``. The top now passes its ``LINES`` to the partitions, so a block
  built with 6 lines takes six-line symbols and unmaps lines 6 and 7.
* RTL. ``eco/broadcast.patch`` on top of release 2.0's three patches, in the
  top's ring bridge and the partition instances. The bench's new tests
  (``eco/broadcast_bench.patch``, runs ``chain``, ``resets_alone`` and
  ``resets_min``) and the six-line run (``make bench-lines6``) fail on
  release 2.0 and pass on release 2.1.
* Layout. The ECO copies the new cones of the changed registers, removes
  the old ones and upsizes its own cells on the routed parasitics. No port,
  pin, clock buffer or release cell other than the removed gates and one
  upsized buffer changes (sign-off's ``frozen`` check).

.. image:: images/symbol_aligner_broadcast.png
   :width: 320
   :alt: release 2.1 block, routed, with the ECO's cells in red in the top band

Release 2.2: antenna repair of the top
--------------------------------------

Release 2.2 is release 2.1 with one antenna diode added to its routed top.
The kit's antenna deck, run on the top's GDS with the partitions and SRAMs
in it and with a diode counted only from the layer that joins it, found
net4243 into the tone table's ``A_ADDR[5]`` at a cumulative ratio of 246.3
against the kit's 200 (run record Antennas across levels). The router had
counted 173.7, since it leaves out the SRAM's own metal behind the pin, and
sign-off's DRC reads the SRAMs as black boxes.

* Layout. A scripted stage places an ``sg13g2_antennanp`` beside the pin,
  17 um north of it, and routes the net again. No port, pin, clock buffer
  or release cell moves, and the netlist's logic is release 2.1's
  (sign-off's ``frozen`` check). Release 2.1's flow now ends with the same
  stage (section Antenna diodes in releases 1.0 and 2.1), so release 2.2's
  own stage (``make antenna-eco``) has no pin left and hands on release
  2.1's top: the two releases ship one layout.
* Antennas. The deck finds no net of the top over the limit. The
  partition's net into ``A_DIN[0]`` of coefficient bank 0 stays at 201.1,
  which may stand under this deck (at most 220, the sign-off tool's notes
  on closing for IHP).
* RTL, bench, partition and constraints are release 2.1's.
* The base layers of the top band change at the diode, so the top needs new
  masks of the top band's base layers and of Metal1 to Metal5 against
  release 2.1 as first built; it is not a metal-only change.

Its figures come from the clean ``make signoff`` of commit ``ee4803c``
(13,412 s, run record Antennas across levels), which gave SIGNOFF PASS for
both release 2.2 configurations, with the deck failing on release 2.1's top
as it then was; ``signoff run --release`` then passed on both
configurations on that run's build. With the diode in release 2.1's flow,
``symbol_aligner_antenna`` is compared with release 2.1's ECO database
before its antenna stage; run alone on run ``ant2``'s build it ended in
SIGNOFF PASS with 0 cells counted, 6 nets rerouted and the same setup
(+0.070 ns), hold (+0.101 ns) and power (170.73 mW).

.. image:: images/symbol_aligner_antenna.png
   :width: 320
   :alt: release 2.1 and 2.2 block, routed, with the antenna diode's net in yellow over the tone table in the top band

Antenna diodes in releases 1.0 and 2.1
--------------------------------------

The stricter antenna deck, run on each level's own GDS, found two nets of
release 1.0's partition over the limit, which releases 1.1 to 1.3 carry:
net8466 into error bank 0's ``A_ADDR[5]`` at 248.8 and net8465 into its
``A_ADDR[4]`` at 223.2. Both end at gates inside the SRAM, where the router
does not see the SRAM's own metal behind the pin. Release 2.1's top had
net4243 at 246.3, as above. Each release's own flow now repairs them (run
record Antennas across levels):

* Release 1.0's partition. Its ECO (``make eco-part``) puts an
  ``sg13g2_antennanp`` beside each of the two pins
  (``flow/tone_partition/antenna_pins.txt``) and routes their nets again.
  Only the two diodes, one fill cell beside them and the two nets' wires
  are spliced into the routed database, so no other wire moves. The
  partition's pins, abstract and outline are unchanged. Its timing views
  move by up to 0.5 ps on some arcs, through the new wires' coupling; the
  top is laid out against the views from before the diodes and timed by
  sign-off with the final ones.
* Releases 1.1 to 1.3 are stages on release 1.0's routed partition, so
  they carry the diodes and nets as they are.
* Release 2.1's top. Its ECO (``make broadcast``) ends with release 2.2's
  stage for the tone table's ``A_ADDR[5]``, before its report and GDS.

Run ``ant2`` (run record Antennas across levels) is ``make signoff`` of
``12b244b`` in the development tree, on a build that began empty in the
same session; it is not a clean clone. In it the deck on the partition GDS
of each of releases 1.0 to 1.3 reported one net over 200, 200.3 at a
standard-cell gate, which stands, and on release 2.1's top no top net, with
the partition's 201.1 standing. Without the antenna stage, the same flow's
partition failed the deck on the two nets (248.8 and 223.2). Sign-off of
the rebuilt releases:

* ``tone_partition`` and ``symbol_aligner`` (release 1.0), ``tone_partition_eco``
  and ``symbol_aligner_eco`` (1.1), ``tone_partition_spare`` and
  ``symbol_aligner_spare`` (1.2), ``tone_partition_power`` and
  ``symbol_aligner_power`` (2.0) and ``symbol_aligner_broadcast`` (2.1)
  ended in SIGNOFF PASS. Release 1.0's
  partition times at setup +0.051 ns and hold +0.057 ns and draws
  53.04 mW; its top is the same layout, DEF for DEF, as the top laid out
  against the partition without the stage. Release 2.1's top counts 325
  cells added and 1,044 nets rerouted against its goals of 360 and 1,100.
* Release 1.3's partition now counts 40 nets rerouted against its goal of
  40 (43 before), so sign-off failed the pending row that listed the miss
  (``nothing fails under the pending row``); the row is removed. Its top
  failed ``levels`` with it. Run alone again on run ``ant2``'s build,
  ``tone_partition_metal`` ended in SIGNOFF PASS (32 passed), and then
  ``symbol_aligner_metal`` against its report (33 passed).

.. image:: images/tone_partition_antenna.png
   :width: 480
   :alt: release 1.0 partition, routed, with the two antenna diodes in red below error bank 0 and their nets in yellow

TopMetal2 spacing in every release's top
----------------------------------------

Every top from release 1.0 on carries the top grid's own TopMetal2 channel
straps: where a 26.46 um channel between partitions holds no strap of a net
of the 48 um pattern, the grid script puts a 6 um strap of that net there,
5.0 um or more from every other strap, as the kit's recommended rule TM2.bR
asks beside a line wider than 5 um (run record TopMetal2 spacing at the
top). These are VSS at y 1667.78 to 1673.78 um between ``u_part2`` and
``u_part1``, and VSS at 2483.78 to 2489.78 um and VDD at 2494.78 to
2500.78 um between ``u_part1`` and ``u_part0``, each across the whole die.
The grid generator then adds no strap of its own. The change is in release
1.0's floorplan, which every later top keeps, so each release's top was laid
out again in run ``tm2`` (``make signoff`` of ``0b670a5`` from a fresh
clone). Its placement and signal wires are those of the tops that the flow
of ``df44cc1`` built, sign-off's setup and hold slack of each top those of
the earlier clean runs, and ``make topmetal2-tops`` finds no space under
5.0 um on any of them.
