ECO 1: short gap between symbols
================================

Release 1.1 is release 1.0 (commit ``ff48a6e``) with the functional ECO of
``eco/``: a start less than 16 idle cycles after a good symbol sets
``STATUS.seq_error`` and drops that symbol's late bank writes (interface
specification, section Short gap). This record gives the ECO's runs: the
attempts at the partition's routing, and the clean run that the README's
release 1.1 figures come from.

Clean run
---------

The run was made from a fresh clone of commit ``d254afc`` with ``build/``
linked to an empty folder, on 2026-12-23, with 8 threads for the flow and 8
for the sign-off command. The steps were ``make signoff`` (release 1.0 from
RTL to GDS, its sign-off and own checks, then the ECO, its two sign-off runs
and the own checks on the ECO'd block), then ``make handoff`` and
``make handoff-check``. Until about 19:40 the machine also ran CI and the
fourth routing attempt below (4 and 8 threads), so the times are longer
than on a machine of its own.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
   * - release 1.0: partition, RTL to GDS with its ECO and views
     - 17:45
     - 22
   * - release 1.0: top, RTL to GDS with its ECO
     - 18:07
     - 12
   * - release 1.0: ``signoff run`` on the partition, then the top
     - 18:19
     - 30
   * - release 1.0: own checks and layout faults
     - 18:49
     - 12
   * - ECO: patched synthesis, functional ECO, report, GDS, views, top GDS
     - 19:01
     - 7
   * - ECO: ``signoff run`` on the partition
     - 19:08
     - 17
   * - ECO: ``signoff run`` on the top
     - 19:25
     - 17
   * - ECO: own checks on the ECO'd block
     - 19:42
     - 12
   * - ``make handoff`` (1.0 and 1.1), ``make handoff-check``
     - 19:55
     - 3

``make signoff`` took 7,789 s and exited 2, since the two ECO sign-off runs
did not pass; every other step passed. The verdicts:

::

    SIGNOFF PASS tone_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS symbol_aligner: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL tone_partition_eco (not signed off): 30 passed; failed: record; open: goals; not applicable: rebuilt, levels
    SIGNOFF FAIL symbol_aligner_eco (not signed off): 31 passed; failed: record; open: levels; not applicable: rebuilt

``record`` failed because ``runs/signoff.csv`` had no rows for the two ECO
configurations yet. They were written by one ``signoff run --record`` of each
ECO configuration on the same build (commit ``d254afc``, ending at 20:13 and 20:28),
which ended:

::

    SIGNOFF OPEN tone_partition_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record
    SIGNOFF OPEN symbol_aligner_eco (not signed off): 31 passed; open: levels; not applicable: rebuilt, record

The two items left open are in ``signoff/pending``:

::

    OPEN  goals        2 of 3 items passed, 0 s
            fail nets_rerouted: 306 (at most 250)
    OPEN  levels       0 of 1 items passed, 0 s
            fail tone_partition: build/signoff/tone_partition_eco/report.json says FAIL

The ECO's own lines (``build/eco/flow/tone_partition/logs``):

::

    ECO: net3175 drives 2 new loads through eco1_fanout_0
    ECO: new loads of a full net moved to net3166, which has 2 other loads
    ECO: eco1_net_24 drives 6 new loads through eco1_fanout_3
    ECO: 915 fill cells removed around the new cells
    ECO: 83 cells added
    ECO: 199 nets routed again
    [INFO DRT-0199]   Number of violations = 377.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 2 net violations.
    [INFO GRT-0015] Inserted 2 diodes.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

A second clean run, from a fresh clone of commit ``2eac776`` (the record
rows committed, flow unchanged), started at 20:38 beside a CI run and gave
the same figures to the last digit, with these verdicts:

::

    SIGNOFF PASS tone_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS symbol_aligner: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN tone_partition_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    SIGNOFF OPEN symbol_aligner_eco (not signed off): 32 passed; open: levels; not applicable: rebuilt

Every own check on the ECO'd block passed again. With the open items listed
as pending, the sign-off command exited 0, so ``make signoff`` exited 0 after
8,167 s; ``make handoff`` and ``make handoff-check`` passed on both releases
(manifests at ``2eac776``), ending at 22:56.

Changes, from sign-off's frozen check
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - tone_partition
     - goal
     - symbol_aligner
     - goal
   * - cells added
     - 83 (75 gates of the patch, 8 fanout buffers), and 2 antenna diodes
     - at most 90
     - 0
     - 0
   * - cells removed
     - 45 (43 gates of the release's cones, 2 buffers)
     - listed in ``except``
     - 0
     -
   * - cells resized or moved
     - 0
     -
     - 0
     -
   * - nets rerouted
     - 306
     - at most 250, **missed**
     - 0
     - 0

The frozen check passed at both levels: ports, pins, pin order, outline,
placement (with the 45 removed cells excepted) and clock tree at the
partition, and the netlist as well at the top, whose layout is the released
one.

Slack before and after
----------------------

Sign-off's figures, release 1.0 against release 1.1 from the same clean run.

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - partition, func, slow
     - +0.0509 ns
     - +0.0505 ns
     - +0.1306 ns
     - +0.1320 ns
   * - partition, func, fast
     - +0.5396 ns
     - +0.5393 ns
     - +0.0575 ns
     - +0.0582 ns
   * - partition, shift, slow
     - +6.5040 ns
     - +6.5044 ns
     - +0.1306 ns
     - +0.1319 ns
   * - partition, shift, fast
     - +6.9782 ns
     - +6.9779 ns
     - +0.0575 ns
     - +0.0582 ns
   * - top, func, slow
     - +0.2861 ns
     - +0.2379 ns
     - +0.2466 ns
     - +0.2466 ns
   * - top, func, fast
     - +1.5280 ns
     - +1.5280 ns
     - +0.1032 ns
     - +0.1032 ns
   * - top, shift, slow
     - +13.885 ns
     - +13.885 ns
     - +0.2466 ns
     - +0.2466 ns
   * - top, shift, fast
     - +14.405 ns
     - +14.405 ns
     - +0.1032 ns
     - +0.1032 ns

The top's worst setup path starts at the partition's output ``pos_sym`` and
ends at ``u_superframe_counter.sync_count[31]``. Its clock-to-output arc in
the partition's slow view grew from 2.888 ns to 2.936 ns: ``pos_sym`` is
driven through an output buffer by the same flop (``u_input.in_sym``) whose
output is the registered start that the ECO reads, and the ECO hangs two
gates (``eco1_37``, ``eco1_72``) on that net. The ECO's gates are from
register to register, but they load a net that also drives a port, so the
port's arc is 48 ps slower. The top still meets timing by 0.238 ns.

Power at the workload went from 53.04 to 53.07 mW in the partition and from
228.07 to 228.18 mW at the top. Cell area in the partition went from
509,257 to 509,625 um2, wire length from 1,521,286 to 1,528,602 um.

Own checks on the ECO'd block
-----------------------------

All passed (``build/eco/checks``): scan shift through every chain (8
partition chains of 415 and 416 flops, 3,324 of 3,324 scan flops; 10 block
chains); flat timing (func setup +0.057 ns, hold +0.058 ns fast; shift setup
+14.049 ns; ``scan_en`` setup +35.079 ns, hold +0.339 ns); skew and insertion
(partition 0.227 ns and 1.656 ns, block 0.434 ns and 2.806 ns); the SRAM
offsets and their table; hold buffers (partition 0.48%, top 0.82%); IR drop
(partition VDD 0.185% and VSS 0.160%, top VDD 0.193% and VSS 0.279%, each
with the workload activity of its ECO sign-off run); the four-state
simulation on the patched RTL; and the floorplan checks of both levels
(partition utilization 52.9%, 33,343 cells).

Hand-off
--------

``make handoff`` wrote release 1.1's views to ``build/handoff/release_1_1``
beside release 1.0's, 35 files in each manifest, and ``make handoff-check``
passed on both. The read-back of release 1.1 gave the same slack as sign-off,
among others:

::

    manifest: 35 files as listed, commit d254afc1b16e, clean tree, release 1.1
    tone_partition func slow: setup 0.0505 ns (0 failing), hold 0.1320 ns (0 failing), unannotated nets 0
    tone_partition shift fast: setup 6.9778 ns (0 failing), hold 0.0582 ns (0 failing), unannotated nets 0
    symbol_aligner func slow: setup 0.2379 ns (0 failing), hold 0.2466 ns (0 failing), unannotated nets 0
    symbol_aligner func fast: setup 1.5281 ns (0 failing), hold 0.1032 ns (0 failing), unannotated nets 0
    HANDOFF CHECK PASS

The bench on release 1.0's RTL
------------------------------

The planted fault ``tests/faults/eco_release_rtl.patch`` puts release 1.0's
RTL back under the patched bench. Sign-off's ``faults`` check ran it in both
ECO runs and passed, since the bench failed: the runs ``short_gap``,
``short_gap_sweep`` and ``short_gap_cases`` fail on release 1.0's RTL.

Routing attempts on nets rerouted
---------------------------------

The goal of at most 250 rerouted nets was set from the plan before the first
run: the patch changes the pins of about 200 nets. Four ways of routing the
ECO were tried on the same patch and placement (83 cells added, 199 nets with
new, moved or removed pins).

.. list-table::
   :header-rows: 1

   * - run
     - routing
     - nets rerouted
   * - e1
     - the changed nets' wires destroyed, incremental global route, one
       detailed route
     - 315
   * - e2
     - as e1, with a site of placement padding each side of the new cells
     - 306 (kept)
   * - e3
     - as e2, with the wires of release nets that only gain loads left in
       place
     - 308
   * - e4
     - as e2, with every other routed net held as special wiring of its own
       shapes, its wire object detached and attached again afterwards, and
       held nets that the router's violations name freed for a second round
     - no routed database
   * - e5
     - e2 in the clean run above
     - 306

e1 to e3 ran on an earlier machine of the same kind; their logs did not
survive it, and only the counts above were kept. The first detailed route of
e2 leaves 150 to 400 violations round the new cells, and the router clears
them by rerouting some 110 release nets beside them.

e4 (this session, 4 threads) held 33,330 nets. The router first stopped on
the release's stored pin access (DRT-0300), which had to be cleared so that
it found access again with the held wires in place. Its first round fell from
267 to 76 violations in 8 iterations and stayed there, and the violations
named 25 held nets. With those freed (224 nets routed), the second round
stood at 96 violations, none with a held net, for 8 iterations. The new
cells' pins lie under release wires on Metal2, so the router needs to move
neighbours there. A last round with nothing held then met DRT-0218 (guide
not connected to the design) on the released nets, whose guides had been
put back, and made no progress in 8 iterations; the run was stopped. The
script of e4 is not in the repository, since it produced no layout.

The goal is left open in ``signoff/pending`` with e2's figure. The top's
``levels`` check reads the partition's ECO run as not passed for that reason
alone, and stays open with it.
