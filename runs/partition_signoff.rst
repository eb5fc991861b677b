Partition sign-off run
======================

``make final-part`` rebuilt the partition from its placed database through
the clock tree, routing, filler cells and GDS with the settings of run p28
(run p29), and ``signoff run signoff/tone_partition.toml`` then ran every
check on it in 15 minutes on 12 cores. It is the first whole sign-off run of
the project. Of 31 checks, 27 pass or are not applicable, and three fail on
items that are real and open:

::

    OPEN  structure    4 of 6 items passed
          fail constant_output: 8 constant outputs ... scan_out[0], scan_out[1], ...
          fail unread_input: 8 unread inputs ... scan_in[0], scan_in[1], ...
    OPEN  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
          u_error_bank.g_bank[0].u_sram.u_macro/A_DOUT[7] 66.2 fF (at most 64)
    OPEN  record       runs/signoff.csv has no row for tone_partition

The scan ports stay unconnected until the chains are stitched with their
lockup latches, which is the next stage of work. The one capacitance miss is
the wire from an SRAM output to its read register, which repair did not
shorten. A second run with ``--record`` wrote the record row and ended in
``SIGNOFF OPEN tone_partition``: 26 checks passed, and structure and
electrical are open on the items above, which stand in ``signoff/pending``.

========================================= ============= ===========
figure                                    p29           limit
========================================= ============= ===========
setup slack, func, slow corner            +0.029 ns     >= 0
hold slack, func, fast corner             +0.021 ns     >= 0
hold slack, shift, fast corner            +0.021 ns     >= 0
clock latency from the pin                2.02 ns       2.7 ns
clock skew at the registers               0.32 ns       0.6 ns
port register skew                        0.11 ns       0.5 ns
clock slew at typical                     68 ps         150 ps
utilization (cells over core less SRAMs)  52.8%         53%
router violations, DRC markers            0, 0          0
static IR drop, each rail                 0.054%        2.0%
power on the workload                     52.5 mW
========================================= ============= ===========

DRC ran the kit's main rules without density, since the partition has no
metal fill yet. The IR drop is fed at the partition's own TopMetal1 pins, so
it is the partition's share alone. Everything else in this table comes from
the run's report, on extracted parasitics at the slow and fast corners with 5%
derates.
