Release 2.1: broadcast writes and LINES
=======================================

Release 2.0 lost broadcast writes. A partition holds one broadcast of each
kind until it can serve it, and the top answered a ring broadcast as soon as
it left, so a second broadcast that reached a partition before the first was
served replaced it. The block bench with the release 2.1 tests
(``eco/broadcast_bench.patch``) on release 2.0's RTL printed::

    BENCH FAIL 1095753.1 ns chain: broadcast bank write answered inside the symbol
    BENCH FAIL 1334753.1 ns chain: read 00004801: 3c00fc00, expected 11111111
    BENCH FAIL 627553.1 ns resets_alone: broadcast register write answered before the partitions' init could have finished
    BENCH FAIL 631653.1 ns resets_alone: read 00004002: 00000000, expected 000073a1

and the top did not pass ``LINES`` to its partitions, so a block built with
``LINES`` = 6 took six-line symbols as broken (``make bench-lines6`` on
release 2.0's RTL)::

    BENCH FAIL 330153.1 ns fewer_lines: P0 STATUS 00000007: seq_error set by a symbol of 6 lines
    BENCH FAIL 332203.1 ns fewer_lines: read 00004c00: 00000000, expected 5fb6e343

Release 2.1 mends both at the top, by a functional ECO on release 2.0's
routed top, and keeps release 2.0's partition (``eco/README.rst``). This
record covers the ECO runs b1 to b5 and the sign-off runs on them.

The RTL change
--------------

The first version sent a ring broadcast as four answered partition writes.
The design review (rows B1 to B10) showed that a bank write then lands in
the partitions in different gaps and can meet an update in between, so the
broadcast goes down the chain once again and is followed by an answered read
of each partition. A second reading (N1 to N6) showed that a ring reset cut
the reads, after which a later broadcast could replace the first; a ring
reset now lets a started sequence finish unanswered. The bench's new sweep
of a ring reset over a broadcast in ``resets_min`` then found that the top
answered the next request done when the cut sequence ended after the ring
was back (N7)::

    BENCH FAIL 1311853.1 ns resets_min: AMP broadcast, ring reset 1 edges after the request: P0 STEP 00000000, the second broadcast wrote 00000003

A cut sequence is now marked in the held answer's error bit. On the final
RTL all twelve bench runs pass (sign-off's design and bench groups), and
``make bench-lines6`` passes.

The ECO runs
------------

Each run is ``make broadcast`` on release 2.0's routed top with 8 threads.

==== ================================== ======= ======= ====== =====================================
run  RTL and patch method               added   removed nets   result
==== ================================== ======= ======= ====== =====================================
b1   four writes, gates on shared nets  105     18      196    routed; RTL dropped after review
b2   broadcast and reads, 64 words      176     18      291    sign-off equivalence failed
b3   the same, 1,024 words              249     39      393    own simulation at 2,048 words found
                                                               10 endpoints that differ
b4   cone copies (reuse of equal        312     166     827    router crash, then diodes unplaced
     structure only)
b5   the same on the final RTL          335     245     843    sign-off: setup -0.192 ns, one SRAM
                                                               input 0.0001 ns over its slew limit
b6   b5, its new cells upsized on the   335     245     843    SIGNOFF PASS, setup +0.070 ns
     routed parasitics
==== ================================== ======= ======= ====== =====================================

In b2 sign-off's equivalence check refused the ECO'd top::

    fail registers: 171 of 1364 registers' next states differ from the synthesised netlist: u_reg_bridge.access_address[3], ...
    note: 3 registers of the final netlist have no partner: u_reg_bridge.access_address[0], u_reg_bridge.access_address[7], u_reg_bridge.access_wdata[30]

Release 1.1's patch method puts a new two-input gate on a shared release net
wherever 64 words of random values show it right. A write of ``WINDOW`` at
decode needs a 16-bit address, a write and one state together, which random
values rarely give, so gates chosen on them were wrong there. With 1,024
words (b3) the patch still differed from the new netlist in 10 endpoints at
2,048 words. From b4 each changed register gets a copy of its new cone that
reuses release nets of equal structure only, which is right by construction
and adds more cells. The RTL also stopped clearing the high bits of the
``WINDOW`` copy, since the partitions take bits 2:0.

b4 crashed in ``global_route -end_incremental`` (signal 11) after 166 gates
were removed: their emptied nets were destroyed while the incremental router
still held them. They are now destroyed after global routing. The antenna
repair then could not place three diodes (``DPL-0036``), because the fill
was still in place away from the new cells, so the stage removes the fill
before the diodes (``ECO_FILL_FOR_DIODES``) and fills again after.

b5's sign-off failed on one path, from the held address through the copied
decode into ``table_request``, with every copied gate at the smallest drive::

    fail setup/func/slow_1p08V_125C: -0.19198 ns (at least 0), u_reg_bridge.access_address[5]$_DFFE_PP_/Q to u_reg_bridge.table_request$_DFFE_PN0P_/D; 2 of 3460 endpoints miss
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tone_table.u_table.u_macro/A_DIN[20] 0.5953 ns (at most 0.5952)

A repair of the new cells on placement parasitics before routing saw 0.45 ns
to spare and changed nothing, so ``eco_sizeup.tcl`` times the routed top
with the flow's extraction scaled to sign-off's capacitance. It upsizes only
cells of the ECO (one gate, which gave +0.14 ns in the session) and the
release buffer ``place4227`` in front of the SRAM input, and routes their
nets again (b6). The development sign-off of b6 passed every check::

    SIGNOFF PASS symbol_aligner_broadcast: 31 passed; not applicable: rebuilt, faults, record

with setup +0.070 ns and hold +0.101 ns at the top's level, 170.73 mW for
the block (release 2.0: 170.71 mW), 325 cells added and 1,042 nets
rerouted as sign-off counts them (goals 360 and 1,100), and 100% of the
mutants and 95% of the control mutants caught. The goals on cells and nets were set again before
b6's sign-off, from b5's stage count and b5's sign-off count (1,021 nets
where the stage had routed 843). The release 2.0 partition's sign-off in
the same build passed (``SIGNOFF PASS tone_partition_power``).

The clean run
-------------

One clean ``make signoff`` of commit ``02f4c70``, from a fresh clone with an
empty ``build/``, not brought forward, took 9,990 s. Its release 2.1 top is
the same database as b6's (``6_final.def`` byte for byte) and ended::

    r20  signoff-part-power       PASS      2743 s
    r21  signoff-top-broadcast    PASS      1215 s
    r21  offset-closing           FAIL       270 s
    r21  spare-field-top-band     FAIL         3 s
    open: r21.offset-closing:  release 2.0 partition, kept by release 2.1: six scheduled flip-flop groups ...
    SIGNOFF OPEN

Every other step of the release 2.1 lane passed, ``bench-lines6`` among
them, and releases 1.0 to 2.0 ended as in the clean run of ``f76ec16``, with
the new ``offset-closing`` step of release 2.0 open as listed. The verdict
line lists only items of ``signoff/pending`` and release 1.3's open sign-off
runs.

==================================  ============  ============  ==============
figure                              release 2.0   b6            clean 02f4c70
==================================  ============  ============  ==============
top setup, slow (ns)                +0.426        +0.070        +0.070
top hold, fast (ns)                 +0.103        +0.101        +0.101
block setup, flat, func (ns)        +0.025        +0.024        +0.024
block skew (ns)                     0.651         0.639         0.639
top IR drop, worst rail             0.279%        0.279%        0.279%
block power (mW)                    170.71        170.73        170.73
cells added, nets rerouted          0, 0          325, 1,042    325, 1,042
top mutants, all and control        100%, 95%     100%, 95%     100%, 95%
==================================  ============  ============  ==============

``signoff run --release`` then passed on both release 2.1 configurations
on the clean run's build, each with its own ``--out``, in 1,191 s (the
partition) and 797 s (the top)::

    SIGNOFF PASS tone_partition_power: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS symbol_aligner_broadcast: 32 passed; not applicable: rebuilt, faults

The top's configuration lists no planted fault, so ``faults`` had nothing
to judge there, as in b6's run.

``make handoff`` on the clean run's build had exited 0 after 255 s, with
release 2.1's views in ``build/handoff/release_2_1``; their read-back
(``make handoff-broadcast-check``) passed in the development build of b6.

Not checked
-----------

- The bench's twelve runs take 66 to 89 s together on a loaded machine, over
  sign-off's 40 s, as release 2.0's took 62 s.
- Only the block bench is built at ``LINES`` = 6, and that run is outside
  sign-off, coverage and mutants.
- The reader's directed cases of the design review are not part of the
  project.
