ECO 1: short gap between symbols
================================

Release 1.1 is release 1.0 (commit ``ff48a6e``) with the functional ECO of
``eco/``: a start fewer than 16 cycles (idle, or carrying tones outside a
symbol) after a good symbol sets ``STATUS.seq_error`` and drops that symbol's
late bank writes (interface specification, section Short gap). This record
gives the ECO's runs: the patch at one shared net that release 1.1 now uses,
the earlier attempts that copied the changed cones and missed the goal on
rerouted nets, and the clean runs that the release notes' figures come from.

The patch at one shared net
---------------------------

The first patch copied the fan-in cones of the 20 changed registers from the
resynthesised netlist (75 gates and 8 fanout buffers in, 45 release cells
out) and rerouted 306 nets against the goal of 250 (attempts e1 to e5 below).
The change in the RTL, however, is one term ORed into ``kill_symbol`` and
``break_seen``, and the routed release still has a net that every changed
register reads: the inverted ``in_symbol`` that feeds both the kill and the
break terms. ``functional_patch.py`` now looks for such a net before it
copies cones. For each release net in the changed registers' fan-in it
simulates the registers that the net reaches with the net forced low and
high, and where every random pattern has a value that gives the new
netlist's register inputs, it looks for a net of the new netlist that,
ANDed or ORed with the old one, gives that value. The cheapest choice that
puts most registers right is built; cones are copied only for registers that
are still wrong. The patch's own simulation of every endpoint, and sign-off's
equivalence check, then judge the result.

On the routed release partition it chose (run e6, 4 threads):

::

    functional_patch: 6805 endpoints, 20 changed
    functional_patch: _23060_ takes _23316_ by and, 19 endpoints, 0 left
    functional_patch: 2 cells added, 0 removed, 2 pins rewired
    ECO: 33 fill cells removed around the new cells
    ECO: 2 cells added
    ECO: 6 nets routed again
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

``_23060_`` is the release's inverted ``in_symbol``, and ``_23316_`` is the
new netlist's ``~(start & write_tail)``, which the patch builds as one NAND3
(``eco1_0``) of release nets: the start from the gate after the input
register, ``write_ok`` of stage 16, and the release's own tag compare of that
stage. An AND2 (``eco1_1``) of the two then drives the kill and break gates
in place of ``_23060_``. A short-gap start is thus seen by the release logic
as a start inside a symbol, which the release already kills and flags. The
flop ``u_input.in_sym``, which also drives the port ``pos_sym``, gains no
load, so the port's arc is as released.

Of the 20 registers named as changed, 19 differ: the write permissions of
stages 2 to 17, both bank write enables and ``STATUS.seq_error``. The
write permission of stage 1 is named by the same pattern and does not change.

A planted fault showed that the patch's own check fails on a bad gate. Run on
the release's synthesis netlist with the inverted-term OR built as a NAND2B
with its inputs swapped, the patch stopped with ``functional_patch:
u_input.broken/D still differs after the patch``.

Sign-off of the patch
---------------------

Runs e6 and te2 signed off the patch on the release database of an
interrupted clean run at ``3ae151f`` (its release flow had finished), with
the ECO at 4 threads and the sign-off command at 6 jobs, on commit
``234ab83``'s configurations and patch:

::

    SIGNOFF PASS tone_partition_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS symbol_aligner_eco: 33 passed; not applicable: rebuilt

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - cone copy (e5)
     - one shared net (e6, te2)
     - goal
   * - cells added, partition
     -
     - 83 and 2 antenna diodes
     - 2
     - at most 90
   * - cells removed, resized, moved, partition
     -
     - 45, 0, 0
     - 0, 0, 0
     - listed in ``except``
   * - nets rerouted, partition
     -
     - 306
     - 23
     - at most 250
   * - cells added and nets rerouted, top
     -
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - partition setup, slow, func
     - +0.0509 ns
     - +0.0505 ns
     - +0.0509 ns
     - >= 0
   * - partition hold, fast, func
     - +0.0575 ns
     - +0.0582 ns
     - +0.0578 ns
     - >= 0
   * - top setup, slow, func
     - +0.2861 ns
     - +0.2379 ns
     - +0.2855 ns
     - >= 0
   * - top hold, fast, func
     - +0.1032 ns
     - +0.1032 ns
     - +0.1032 ns
     - >= 0
   * - power at the workload, partition and top
     - 53.04 and 228.07 mW
     - 53.07 and 228.18 mW
     - 53.06 and 228.14 mW
     -

Six nets lost their wires (the two new nets, the old net, and the three
release nets that gain a load), and the router moved 17 neighbours to clear
the 53 violations of its first pass, so sign-off counts 23. The top's setup
slack is back within 1 ps of release 1.0's, since the ``pos_sym`` arc no
longer carries the ECO's loads. The equivalence check against the
resynthesised RTL passed at both levels (6 of 6 items each). ``signoff run
--release`` on the same build then passed on both ECO configurations:

::

    SIGNOFF PASS tone_partition_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS symbol_aligner_eco: 33 passed; not applicable: rebuilt

Clean run
---------

Run e7 and te3 were made from a fresh clone of commit ``234ab83`` with
``build/`` linked to an empty folder, on 2026-12-24, with 8 threads for the
flow and 8 jobs for the sign-off command, beside the sign-off runs of e6 and
te2 and a CI run for part of the time. ``make signoff`` rebuilt release 1.0
from RTL to GDS, signed it off with every own check, applied the ECO, signed
off both ECO configurations and ran every own check on the ECO'd block. It
exited 0 after 7,772 s, with ``signoff/pending`` empty:

::

    SIGNOFF PASS tone_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS symbol_aligner: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tone_partition_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS symbol_aligner_eco: 33 passed; not applicable: rebuilt

The ECO's lines and every figure were the same as in e6 and te2, to the
last digit. Sign-off's figures, release 1.0 against release 1.1, both from
this run:

.. list-table::
   :header-rows: 1

   * - level, mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - partition, func, slow
     - +0.0509 ns
     - +0.0509 ns
     - +0.1306 ns
     - +0.1306 ns
   * - partition, func, fast
     - +0.5396 ns
     - +0.5395 ns
     - +0.0575 ns
     - +0.0578 ns
   * - partition, shift, slow
     - +6.5040 ns
     - +6.5039 ns
     - +0.1306 ns
     - +0.1306 ns
   * - partition, shift, fast
     - +6.9782 ns
     - +6.9781 ns
     - +0.0575 ns
     - +0.0578 ns
   * - top, func, slow
     - +0.2861 ns
     - +0.2855 ns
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

Power at the workload went from 53.04 to 53.06 mW in the partition and from
228.07 to 228.14 mW at the top. Cell area in the partition went from
509,257 to 509,275 um2, wire length from 1,521,286 to 1,521,408 um.

Every own check on the ECO'd block passed (``build/eco/checks``): scan
shift through every chain (8 partition chains of 415 and 416 flops, 10 block
chains); flat timing (func setup +0.057 ns, hold +0.058 ns fast; shift setup
+14.048 ns; ``scan_en`` setup +35.083 ns, hold +0.339 ns); skew and
insertion (partition 0.228 ns and 1.656 ns, block 0.435 ns and 2.807 ns);
the SRAM offsets and their table; hold buffers (partition 0.48%, top
0.82%); IR drop (partition VDD 0.185% and VSS 0.160%, top VDD 0.193% and VSS 0.279%); the
four-state simulation on the patched RTL; and the floorplan checks of both
levels (partition utilization 52.9%, 33,307 cells).

``make handoff`` and ``make handoff-check`` then passed on both releases in
136 s, 35 files in each manifest. The read-back of release 1.1 gave the same
slack as sign-off, among others:

::

    manifest: 35 files as listed, commit 234ab83cfafb, clean tree, release 1.1
    tone_partition func slow: setup 0.0510 ns (0 failing), hold 0.1306 ns (0 failing), unannotated nets 0
    tone_partition shift fast: setup 6.9781 ns (0 failing), hold 0.0578 ns (0 failing), unannotated nets 0
    symbol_aligner func slow: setup 0.2855 ns (0 failing), hold 0.2466 ns (0 failing), unannotated nets 0
    symbol_aligner func fast: setup 1.5281 ns (0 failing), hold 0.1032 ns (0 failing), unannotated nets 0
    HANDOFF CHECK PASS

The ECO configurations' rows in ``runs/signoff.csv`` were renewed after the hand-off by
one ``signoff run --record`` of each on the same build, which ended in
SIGNOFF PASS for both (record not applicable while it is written).

The planted fault ``tests/faults/eco_release_rtl.patch`` puts release 1.0's
RTL back under the patched bench. Sign-off's ``faults`` check ran it in both
ECO runs and passed, since the runs ``short_gap``, ``short_gap_sweep`` and
``short_gap_cases`` fail on release 1.0's RTL.

Earlier attempts: copying the changed cones
-------------------------------------------

The goal of at most 250 rerouted nets was set from the plan before the first
run, when the patch copied the changed registers' cones and changed the pins
of about 200 nets. Four ways of routing that patch were tried on the same
placement (83 cells added, 199 nets with new, moved or removed pins).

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

e4 (4 threads) held 33,330 nets. The router first stopped on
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

Clean runs of the cone-copy patch at ``d254afc`` and ``2eac776`` (e5 and
te1) ended in SIGNOFF OPEN for both ECO configurations, with
``nets_rerouted`` 306 and the top's ``levels`` check pending, and every other
check and every own check passing. The copied cones also loaded the flop
``u_input.in_sym``, which drives the port ``pos_sym``, so that arc was 48 ps
slower and the top's setup slack fell to +0.238 ns. The cause of the misses
was the patch's size, not the routing, and the patch at one shared net
replaced it.
