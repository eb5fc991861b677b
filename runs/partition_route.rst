Partition clock tree and routing
================================

We took the placed partition (run p10) through the clock tree, global and
detailed routing, filler cells and GDS, to measure where closure starts.
Every stage ran on 8 pinned threads, one run at a time. A first attempt
(p11, p12) stopped in global routing. Four passes then reached the GDS
(p13 to p16, p17 to p20, p21 to p24, p25 to p28), and each restarted at the
clock tree, because the settings that changed are read from there on.

Constraints on the built tree
-----------------------------

The port budgets count from the registers' mean clock arrival, which exists
only once the tree is built. The flow's own repair after the tree is
therefore skipped (``SKIP_CTS_REPAIR_TIMING``), and ``flow/scripts/cts_repair.tcl``
sets ``::clock_tree_built``, reads the constraints again and then repairs
setup and hold at both corners. The written ``4_cts.sdc`` carries the
``-reference_pin`` of every port delay into the later stages. The chain and
position outputs that led the misses of run p8 no longer appear among the
worst endpoints.

Clock tree
----------

The tree has 11 to 12 buffers from ``clk_core`` to a register, with leaves of
at most eight sinks. ``report_clock_skew`` gives 1.81 ns, because it counts
the clock pins of the two bank clock gates, which sit near the root at
0.52 ns. The registers' own arrivals spread far less. From the extracted
layout of run p28::

    Register clock arrival, slow: 3324 pins, 1.740 to 2.032 ns, spread 0.292 ns
    Register clock arrival, fast: 3324 pins, 0.776 to 0.916 ns, spread 0.141 ns
    SRAM clock arrival u_coef_bank.g_bank\[0\].u_sram.u_macro: slow 1.976 ns, fast 0.881 ns
    SRAM clock arrival u_error_bank.g_bank\[1\].u_sram.u_macro: slow 1.933 ns, fast 0.863 ns

The latency is 2.03 ns at most against the 2.7 ns allowed, and the spread is
0.29 ns against 0.6 ns. The SRAM clock pins arrive within 0.1 ns of the
register mean, so no offset is scheduled yet.

SRAM input hold needed far fewer delay cells than the specification's
estimate. Before repair the worst SRAM input lacked 0.34 ns at the fast
corner, and 172 endpoints failed in all. Repair with a 0.1 ns margin placed
126 ``sg13g2_dlygate4sd3_1`` after the tree and 32 more at global route, 158
in all or 2,580 um2, which is 0.5% of the cell area. The scheduled SRAM clock
offsets are therefore not needed for area at this point.

Scan enable stalled the antenna checker
---------------------------------------

The first attempt stopped in the antenna repair after global routing. One
thread sat in the checker for over four minutes::

    [INFO GRT-0302] Inserted 42 jumpers for 31 nets.
    #3 ant::findNodesWithIntersection(...)
    #5 ant::AntennaChecker::Impl::checkNet(odb::dbNet*, ...)

The net was ``scan_en``, which still had its 3,327 loads on a single net
(``DRT-0120``). Case analysis holds it at 0, so placement repair never saw its
fanout, which also breaks the fanout limit of 8. The CTS hook now lifts the
case analysis on ``scan_en`` and runs ``repair_design`` before the
constraints are read again. That took 588 buffers (0.5% of area), and the
antenna repair after global routing then finished in seconds.

Routing
-------

Global routing left no overflow in any pass. From run p22::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           79643         45457           57.08%             0 /  0 /  0
    Metal3          151542         79748           52.62%             0 /  0 /  0
    Metal4          191753         45569           23.76%             0 /  0 /  0
    Metal5          255048         27912           10.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1957435 um

Setup read 0.3 to 0.65 ns worse at global route than after the tree, and the
flow's repair there brought it back. Antenna repair inserted 47 jumpers and
47 diodes. Detailed routing reached zero violations in five iterations
(6,923, 1,849, 1,651, 33, 0 in run p19), and the 9 to 12 diodes added after
it routed clean in two to four more. ``check_antennas`` reports no
violation.

Sign-off timing and the margins
-------------------------------

We ran the sign-off timing checks on the final layout of each pass. The first
pass repaired with a hold margin of 0.05 ns, which the flow's nominal
extraction left at -0.00 ns. Sign-off, with 12% less capacitance at the fast
corner, failed hold at eight SRAM inputs::

    fail hold/func/fast_1p32V_m40C: -0.034108 ns (at least 0), u_pipe_control.tone_error[4][30]$_DFF_P_/Q
      to u_coef_bank.g_bank[0].u_sram.u_macro/A_ADDR[0]; 8 of 7205 endpoints miss, by 0.155 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_error_bank.g_bank[1].u_sram.u_macro/A_DIN[32] 0.6572 ns (at most 0.5952)

The second pass set margins of 0.1 ns on setup and hold and 20% on slew.
Hold and slew then passed, and two misses remained::

    fail setup/func/slow_1p08V_125C: -0.034346 ns (at least 0), tin_valid to u_input.started$_DFF_PN0_/D;
      3 of 7206 endpoints miss, by 0.06506 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_error_bank.g_bank[0].u_sram.u_macro/A_DOUT[48] 66.77 fF (at most 64)

The third pass added a 20% capacitance margin, which cleared the SRAM output.
The setup miss stayed (-0.036 ns). Its path from ``tin_valid`` runs through 18
``rebuffer`` cells in a row, about 2.1 ns of buffers, that repair had strung
there while it chased the 0.1 ns setup margin after the tree::

    ^ tin_valid (in)                                      5.6459
    v _42522_/Y (sg13g2_nand2_2)                          6.0727
    v rebuffer10710/X (sg13g2_buf_8)                      6.2273
    ...
    v rebuffer10693/X (sg13g2_buf_1)                      8.1959
    ^ u_input.started$_DFF_PN0_/D (sg13g2_sdfrbpq_1)      8.4809

The fourth pass drops the setup margin and keeps the others.

Setup then passed at sign-off with 0.125 ns to spare, and every electrical
check passed. One hold miss of 12 ps remains, at the SRAM input that led the
first pass::

    fail hold/func/fast_1p32V_m40C: -0.012003 ns (at least 0), u_pipe_control.tone_error[4][30]$_DFF_P_/Q
      to u_coef_bank.g_bank[0].u_sram.u_macro/A_ADDR[0]; 1 of 7205 endpoints miss, by 0.012 ns in all

The register is clocked through the error bank's gate (0.74 ns at the fast
corner) and the coefficient SRAM through its own (0.91 ns), so the SRAM
clock comes 0.18 ns late against a library hold of 0.31 ns. An earlier SRAM
clock, as planned for the offsets, cures it. A larger hold margin would too,
at the cost of a few more delay cells.

=========================== ======= ======= ======= =======
figure                      p16     p20     p24     p28
=========================== ======= ======= ======= =======
setup margin (ns)           0       0.1     0.1     0
hold margin (ns)            0.05    0.1     0.1     0.1
slew margin                 0       20%     20%     20%
capacitance margin          0       0       20%     20%
setup, flow (ns)            +0.20   +0.03   +0.03   +0.25
hold, flow (ns)             -0.00   +0.03   +0.03   +0.02
setup, sign-off (ns)        +0.018  -0.034  -0.036  +0.125
hold, sign-off (ns)         -0.034  +0.008  +0.012  -0.012
sign-off electrical misses  1       1       0       0
hold buffers                118     154     154     158
hold buffer area            0.4%    0.5%    0.5%    0.5%
cell area (um2)             507,161 508,467 508,575 507,939
detailed route violations   0       0       0       0
=========================== ======= ======= ======= =======

Stage times on 8 threads, from run p25 to p28: clock tree and repair 32 s,
global routing with repair and antennas 1 min 21 s, detailed routing
8 min 30 s, filler cells 2 s, extraction and reports 57 s, GDS 6 s.

Not done or not checked
-----------------------

* The flow's final report reads one nominal extraction at both corners, so
  its slack differs from sign-off's by up to 0.2 ns on setup and 0.04 ns on
  hold.
* Metal density fill (``6_1_fill``) was not enabled. The GDS has filler cells
  without decap, and no metal fill.
* The timing checks read these layouts through a copy of the partition's
  sign-off configuration that names this build's files.
* Only the timing checks of sign-off were run. DRC, LVS, antenna, IR drop and
  the layout checks are still to be run on this GDS.
* The slew and capacitance margins also reach placement repair, and the
  placed database predates them.
* The partition's views for the top still come from the clock tree stage.
