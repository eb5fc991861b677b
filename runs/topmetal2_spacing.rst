TopMetal2 spacing at the top
============================

The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the two run side by side for more than 50.0 um. It is one
of the kit's recommended rules. The project's check
(``make topmetal2-tops``) copies TopMetal2 and the inductor marker of each
top's GDS into a flat layout, runs the kit's TopMetal2 table on it with the
recommended rules on, and measures TM2.bR again on the one layer, since the
kit's table, which checks the wide lines against all of TopMetal2 as a
second layer, reports nothing there. Sign-off's DRC does not report the rule
on the tops.

Channel straps
--------------

The top's grid (``flow/symbol_aligner/pdn.tcl``) runs 6 um TopMetal2 straps
at a pitch of 48 um, VSS at y = 15.78 + 48 k um and VDD at y = 27.78 + 48 k
um. The 26.46 um channels between partitions hold no strap of some nets of
that pattern, and the grid generator's own repair fills such a channel with
a strap that keeps only the 2 um spacing of the technology LEF, which has no
rule for wide lines. The grid script therefore puts a 6 um strap of each
missing net into each channel itself, as low as it fits 5 um from every
other strap, across the whole die, before the generator runs; the generator
then adds none. A channel with no room stops the grid with an error.

The run below placed these straps (from the top's floorplan log):

::

    channel 2475.9 to 2502.36: VSS strap at y 2486.78
    channel 2475.9 to 2502.36: VDD strap at y 2497.78
    channel 1651.86 to 1678.32: VSS strap at y 1670.78

so the straps lie at y 1667.78 to 1673.78 um (VSS, between ``u_part2`` and
``u_part1``, 5.0 um above the VDD strap at 1656.78 to 1662.78 um) and at
2483.78 to 2489.78 um (VSS) and 2494.78 to 2500.78 um (VDD, both between
``u_part1`` and ``u_part0``). Every top release keeps release 1.0's top grid:
releases 1.1 to 1.3 edit its routed database, release 2.0 keeps release
1.3's top, and releases 2.1 and 2.2 are ECOs of it.

Run tm2
-------

Run ``tm2`` is the ``make signoff`` of commit ``0b670a5`` from a fresh clone
with ``build/`` linked to an empty folder, 8 threads for each flow and 6 for
each sign-off run, on 2026-12-28. It took 12,488 s and ended SIGNOFF OPEN:
every step passed but the listed ``spare-field-top-band`` (lanes of releases
1.2 to 2.2) and ``offset-closing`` (releases 2.0 to 2.2). All twelve
sign-off configurations ended in SIGNOFF PASS, among them both of release
1.3. Its lane of release 2.2 ends with ``make topmetal2-tops``, and release
1.0's lane runs the planted fault:

======================  ==========================  ===============
top                     TM2.bR markers (own check)  kit's table
======================  ==========================  ===============
releases 1.0 to 2.2     none                        none
======================  ==========================  ===============

``signoff run --release`` then ran on the seven tops on the run's build
(4 jobs for five of them, 2 for those of releases 1.3 and 2.0, side by
side); each ended in SIGNOFF PASS:

============================  =======  ==================================================
configuration                 time     verdict line
============================  =======  ==================================================
``symbol_aligner``            795 s    31 passed; not applicable: frozen, rebuilt, faults
``symbol_aligner_eco``        1,046 s  33 passed; not applicable: rebuilt
``symbol_aligner_spare``      1,103 s  33 passed; not applicable: rebuilt
``symbol_aligner_metal``      1,675 s  33 passed; not applicable: rebuilt
``symbol_aligner_power``      1,839 s  32 passed; not applicable: rebuilt, faults
``symbol_aligner_broadcast``  1,353 s  32 passed; not applicable: rebuilt, faults
``symbol_aligner_antenna``    1,369 s  32 passed; not applicable: rebuilt, faults
============================  =======  ==================================================

The partitions' configurations, whose layouts do not depend on the top's
grid, were not run with ``--release`` on this build.

Against the tops that the flow of ``df44cc1`` built (run ``tm1``), the
``COMPONENTS`` and ``NETS`` sections of every top's ``6_final.def`` are
identical; ``SPECIALNETS`` and the supply pins' shapes in ``PINS`` differ.
The signal routing stays below TopMetal2, so the new straps changed neither
placement nor signal wires. Sign-off's setup and hold slack of each top
equal those of the earlier clean runs (``runs/runs.csv``), and the figures
in the README's table of release 2.2 equal those of the clean run of
``ee4803c``. The top's picture (``make antenna-image``) drawn from this
run's build is byte for byte the committed one.

Run tm1 found, on the tops of ``df44cc1``, one place on each top: the
generator's VSS strap at y 1667.0 to 1673.0 um, x 22.8 to 1766.8 um,
4.22 um above that VDD strap over 1,744 um, centre (894.80, 1664.89).

Check
-----

A 2 um line, 60 um long, 3 um beside a strap of release 1.0's top
(``make topmetal2-fault``) is found by both parts, in run ``tm1`` and again
in run ``tm2``::

    near_strap: fault caught
        topmetal2 TM2.bR_wide at (200.00, 30.78) in symbol_aligner: polygon: (200,30.78;200,33.78;260,33.78;260,30.78)

and the check's own log of the fault (``near_strap.log``)::

    topmetal2 TM2.bR at (260.00, 33.78) in symbol_aligner: edge-pair: (260,33.78;200,33.78)/(196,30.78;264,30.78)
    topmetal2 TM2.bR_wide at (200.00, 30.78) in symbol_aligner: polygon: (200,30.78;200,33.78;260,33.78;260,30.78)
    topmetal2 4 rules, markers: TM2.bR 1, TM2.bR_wide 1: FAIL
