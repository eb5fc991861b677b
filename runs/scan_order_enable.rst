Scan order, scan enable and lockup clocks
=========================================

Runs p37 and p38 (partition) and t16 and t17 (top) carry three changes to
the scan structure, made after the first full pass (p36 and t15):

- Chains 0 to 7 run from ``scan_in[i]`` straight into ``u_part0``, through
  the four partitions, and back from ``u_part3`` along the south strip and
  up the east strip to the top's ``clk_core`` flops, ending at
  ``scan_out[i]`` on the north edge. Every partition's scan input is now
  driven as the RTL drives it.
- ``scan_en`` is a timed input in ``shift``, with only ``test_mode`` held.
  Its tree is built by ``flow/scripts/held_port_trees.tcl`` before the clock
  tree, in groups of at most eight loads, with a branch along the east strip
  to each partition pin at the top.
- Each lockup latch is moved beside the last flop of its segment and clocked
  from that flop's leaf (``flow/scripts/lockup_clocks.tcl``).

The shift-mode figures below come from ``make scan-timing-part`` and
``make scan-timing-top`` (``flow/scripts/scan_timing.tcl``) on the routed
databases, with the routed parasitics at nominal RC. Sign-off's own figures,
at 12% more and less capacitance, are in the run table.

Lockup latches in the partition
-------------------------------

The first pass was said to leave the latches on the clock pin's first net,
about 1.3 ns ahead of the flops. That was true of an earlier run, not of
p36: the tree builder had clustered all eight latches onto one leaf beside
the scan outputs (``clknet_leaf_395_clk_core_regs``), at 1.795 ns against
1.750 to 1.836 ns at their last flops. In p38 each latch sits beside its
last flop on that flop's leaf, or on a copy of the leaf buffer where the
leaf already drove eight pins, and both arrive together within 0.02 ns.

.. list-table:: Hop into each latch (last flop to latch D) and out of it
   (latch to ``scan_out``), shift mode, slack in ns
   :header-rows: 1

   * - latch
     - clock at latch / last flop, p36
     - clock, p38
     - in, setup slow / hold fast, p36
     - in, p38
     - out, setup slow / hold fast, p36
     - out, p38
   * - 0
     - 1.795 / 1.836
     - 1.811 / 1.811
     - 23.73 / 0.266
     - 24.19 / 0.230
     - 6.73 / 25.14
     - 6.51 / 25.20
   * - 1
     - 1.795 / 1.787
     - 1.757 / 1.757
     - 24.15 / 0.106
     - 24.36 / 0.163
     - 6.72 / 25.14
     - 6.58 / 25.16
   * - 2
     - 1.795 / 1.792
     - 1.762 / 1.762
     - 23.45 / 0.355
     - 24.34 / 0.172
     - 6.71 / 25.14
     - 6.63 / 25.15
   * - 3
     - 1.795 / 1.795
     - 1.777 / 1.777
     - 24.46 / 0.126
     - 24.49 / 0.127
     - 6.73 / 25.14
     - 6.57 / 25.19
   * - 4
     - 1.795 / 1.773
     - 1.761 / 1.774
     - 23.99 / 0.165
     - 24.23 / 0.198
     - 6.72 / 25.14
     - 6.60 / 25.16
   * - 5
     - 1.795 / 1.766
     - 1.767 / 1.786
     - 23.93 / 0.192
     - 24.22 / 0.208
     - 6.72 / 25.14
     - 6.58 / 25.17
   * - 6
     - 1.794 / 1.766
     - 1.769 / 1.786
     - 23.82 / 0.230
     - 24.25 / 0.191
     - 6.71 / 25.14
     - 6.58 / 25.17
   * - 7
     - 1.795 / 1.750
     - 1.749 / 1.759
     - 23.60 / 0.326
     - 24.14 / 0.233
     - 6.73 / 25.14
     - 6.56 / 25.20

The other two combinations (setup at the fast corner, hold at the slow one)
are in the same reports and are larger in every case (hold into a latch
+0.377 ns at least at the slow corner in p38).

Run p37 moved the latches without more, and sign-off failed ``func`` setup
at the latch outputs, because the latch now drove the wire to the scan
output pin itself:

::

    fail output_setup/func/slow_1p08V_125C: -0.38208 ns (at least 0),
      scan_lockup_5/Q to scan_out[5]; 5 of 155 endpoints miss, by 1.364 ns in all
         1  123.3094    0.7800    0.8947    6.2883 ^ scan_lockup_5/Q (sg13g2_dllrq_1)

The latch is the kit's only low-enable latch with a reset pin, so p38 puts a
``sg13g2_buf_8`` beside each latch to drive the wire. Its ``func`` setup then
passed (+0.051 ns over the partition).

Partition ECO at sign-off's capacitance
---------------------------------------

p38 passed every check but ``electrical``:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
      u_error_bank.g_bank[1].u_sram.u_macro/A_DIN[34] 0.6331 ns (at most 0.5952)

The partition ECO judged slew on the flow's extraction at nominal RC, where
that pin read inside its limit, while sign-off scales ground and coupling
capacitance by 1.12 at the slow corner. The ECO now reads the flow's SPEF
scaled the same way. A first attempt extracted again inside the ECO session,
after which the router refused the wires (``DRT-1010 Unsupported
non-orthogonal wire``), so the scaling is done on the SPEF text instead. The
ECO also restarts when its script changes, which the date test had missed.
In p39 it found the pin and resized its driver:

::

    u_error_bank.g_bank[1].u_sram.u_macro/A_DIN[34]    0.60    0.63   -0.04 (VIOLATED)
    ECO: place8542 sg13g2_buf_1 to sg13g2_buf_8

p39 ran from global placement with every script of this change and ended in
SIGNOFF PASS (29 passed), setup +0.051 ns and hold +0.057 ns.

Scan enable
-----------

Until p36 the functional constraints held ``scan_en`` and the flow buffered
it by repair after lifting the case analysis. The tree is now built before
the clock tree from the loads' places:

.. list-table::
   :header-rows: 1

   * - level
     - loads
     - leaf buffers
     - level 2
     - level 3
     - root
     - branches
   * - partition (p38)
     - about 3,300 SCE pins
     - sg13g2_buf_2
     - sg13g2_buf_4
     - sg13g2_buf_8
     - sg13g2_buf_16 at the pin
     - none
   * - top (t16)
     - 1,364 SCE pins and 4 partition pins
     - 171 x sg13g2_buf_2
     - 22 x sg13g2_buf_4
     - 3 x sg13g2_buf_8
     - sg13g2_buf_16 at the pin
     - 8, 6, 5 and 4 x sg13g2_buf_8 to u_part3 to u_part0

The partition has 476 tree buffers. The slowest leaf slew at the top's
placement was 0.27 ns, against the 2.5 ns limit.

.. list-table:: scan_en in shift, worst slack in ns
   :header-rows: 1

   * - level
     - setup slow
     - hold slow
     - hold fast
     - clock gates, setup slow / hold fast
   * - partition, p36 (tree by repair)
     - +19.46
     - +1.499
     - +0.551
     - +20.15 / +1.265
   * - partition, p38
     - +21.97
     - +0.992
     - +0.438
     - +21.97 / +1.001

Return hop
----------

Run t16 (the top on p37's views) timed the hop from ``u_part3``'s lockup
latches to the first top flop at +21.0 to +22.3 ns of setup at the slow
corner and +25.7 to +26.0 ns of hold at the fast one, in ``shift``. The
scan flop checks SCD whatever SCE is, so ``func`` times the same hop in the
half period from the latch's falling edge. At t16's global route it had
+0.15 ns there after repair had upsized the strip buffers to
``sg13g2_buf_8``.

Test mode at the top
--------------------

t16 failed sign-off's slew check on the ``test_mode`` net, the only net to
the four partitions that repair could not see:

::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst partition_diode_795/A
      2.764 ns (at most 2.507), partition_diode_560/A 2.691 ns (at most 2.507)

A single ``sg13g2_buf_4`` at the port drove all four partition pins and the
three reset bypass multiplexers over about 5 mm. t17 builds ``test_mode``'s
tree with the same script as ``scan_en``'s.

Equivalence
-----------

With the new order, t16 passed the top's ``equiv`` (6 of 6 items), which
had failed on ``u_part0/scan_in[7:0]`` in t15. The run was stopped in its
DRC step once t17 had started, so its ``rtl`` check did not finish.

Top ECO
-------

t18, the top on p39's views, passed every sign-off check but one:

::

    fail setup/func/slow_1p08V_125C: -0.026932 ns (at least 0),
      u_pilot_loop.state[2]$_DFFE_PN0P_/Q to u_pilot_loop.memory_wdata[11]$_SDFF_PP0_/D

The path runs through a ``nor2_1``, a ``nand2_1`` and an ``a21oi_1`` that
each drive a long wire at over 1 ns of slew. The flow's repair judged it at
nominal RC, where it passed. The ECO, which the top now runs as the
partition does, reads the parasitics scaled as sign-off's and upsizes gates
on paths below 0.05 ns, with no new buffers. On a copy of t18 it resized one
gate and read +0.08 ns afterwards.

Flat timing (``make flat-timing``) on t18 found a second miss that the
top's sign-off, which reads the partitions as timing views, cannot see:

::

    setup func slow u_part0  -0.014 ns  tin0_valid -> u_part0/u_delay_regs.delay_c0[6]$_DFF_P_/D

The top balanced each partition's clock pin on placement estimates, and the
routed pins came out 1.066, 1.190, 1.278 and 1.172 ns (u_part0 to u_part3,
late arrival), so u_part0's flops clocked 0.39 ns ahead of the block's
reference register and its tone input lost that time. The ECO now measures
the four pins on the routed parasitics and puts a ``sg13g2_buf_16`` in front
of each pin that is more than half a buffer ahead of their mean. On the copy
of t18 it added one buffer at u_part0 (1.103 ns against a mean of 1.201 ns
on the scaled parasitics), and flat timing then passed: setup +0.062 ns,
hold +0.057 ns, and +0.083 ns on the tone input of u_part0.
