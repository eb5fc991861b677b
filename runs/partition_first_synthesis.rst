Partition first synthesis
=========================

``make synth-part`` maps ``tone_partition`` flat with Yosys against the slow
Liberty, with the ABC area script (``ABC_AREA = 1``). We counted cells twice,
on a draft RTL (run p1) and on the complete RTL (run p4), and sized the
outline from the second.

From ``reports/synth_stat.txt`` of run p4::

    33500 8.10E+05 cells
        4 3.73E+05   RM_IHPSG13_1P_256x64_c2_bm_bist
     3323 1.63E+05   sg13g2_dfrbpq_1

=========================== ============ ============ ===========
quantity                    p1 (draft)   p4           plan
=========================== ============ ============ ===========
cells without buffers, ties 27,230       26,480       19,000
flops                       3,092        3,323        about 3,000
logic area with scan flops  422,239 um2  422,536 um2  300,000 to
                                                      330,000 um2
=========================== ============ ============ ===========

The partition is about 40% above the planned 19,000 cells and its logic
area about 30% above plan. The flops match the plan, so the excess is
combinational logic. The outline follows the formula of the floorplan note
(placed area over 0.53 plus the SRAMs) and comes out at 1699.20 x 797.58 um
instead of about 1700 x 620 um. The block is then 3628.80 um tall.

Not checked here: the split of the excess between the units, since the flat
netlist keeps only register names.

Choice of LINES
---------------

The architects accept 6 or 8 lines a partition after trial synthesis. The
RTL was also mapped with a plain Yosys script (``synth -flatten``, then
``dfflibmap`` and ``abc`` against the slow Liberty, buffers apart) at both
sizes:

===== ======= ======
LINES cells   flops
===== ======= ======
8     21,547  3,323
6     20,981  3,161
===== ======= ======

Six lines save 566 cells (2.6%), because the two complex multipliers, the
rotation and the accumulator are shared by all lines and make up most of the
logic. Neither size comes near 19,000, and six lines would carry 24 lines a
block instead of the 32 of a 17a vectored group, cutting function for a
count. We keep ``LINES`` = 8. The excess over the estimate is recorded here
and sizes the outline.
