TopMetal2 spacing at the top
============================

The kit's rule TM2.bR asks for 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the two run side by side for more than 50.0 um. It is one
of the kit's recommended rules. Sign-off's DRC passed on every top, so we
added a check of our own (``make topmetal2-tops``, run ``tm1``). It copies
TopMetal2 and the inductor marker of each top's GDS into a flat layout, runs
the kit's TopMetal2 table on it with the recommended rules on, and measures
TM2.bR again on the one layer, since the kit's table, which checks the wide
lines against all of TopMetal2 as a second layer, reported nothing there.

Finding
-------

Every top, releases 1.0 to 2.2, has one place that breaks the rule::

    topmetal2 TM2.bR_wide at (22.80, 1662.78) in symbol_aligner: polygon: (22.8,1662.78;22.8,1667;1766.8,1667;1766.8,1662.78)
    topmetal2 4 rules, markers: TM2.bR_wide 1: FAIL

The box is 4.22 um high and 1,744 um long, centred at (894.80, 1664.89).
Below it is the VDD strap of the 48 um pattern (y 1656.78 to 1662.78 um);
above it is a VSS strap that the grid generator added when it built release
1.0's floorplan (``2_4_floorplan_pdn.odb``, shape type STRIPE, x 22.8 to
1766.8 um, y 1667.0 to 1673.0 um). It lies in the 26.46 um channel between
``u_part2`` and ``u_part1``, in which no VSS strap of the pattern falls,
and it is part of the block's VSS pin. The technology LEF gives TopMetal2
one spacing of 2 um and no rule for wide lines, so neither the generator nor
the router sees the 5.0 um of TM2.bR. The channel between ``u_part1`` and
``u_part0`` got two 3 um straps, narrower than 5 um and 5 um apart, which
pass.

Every later release keeps release 1.0's top grid: releases 1.1 to 1.3 edit
its routed database, release 2.0 keeps release 1.3's top, and releases 2.1
and 2.2 are ECOs of it.

Check
-----

A 2 um line, 60 um long, 3 um beside a strap of release 1.0's top
(``make topmetal2-fault``) is found by both parts::

    near_strap: fault caught
        topmetal2 TM2.bR_wide at (200.00, 30.78) in symbol_aligner: polygon: (200,30.78;200,33.78;260,33.78;260,30.78)
    topmetal2 TM2.bR at (260.00, 33.78) in symbol_aligner: edge-pair: (260,33.78;200,33.78)/(196,30.78;264,30.78)

======================  ==========================  ===============
top                     TM2.bR markers (own check)  kit's table
======================  ==========================  ===============
releases 1.0 to 2.2     1 each, 4.22 um             none
======================  ==========================  ===============

Open
----

The fix is a top grid whose channel straps keep 5 um from the straps of the
pattern, for example a channel strap placed by the floorplan script rather
than by the generator's repair. It moves the grid of release 1.0's top at
its floorplan, so every top release is laid out again and needs
``make signoff``. Neither was run. The sign-off configurations of the tops
are unchanged, and the miss stands in ``signoff/pending`` as
``topmetal2-tops``.
