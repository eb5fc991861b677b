Release 1.0
===========

Release 1.0 is commit ``ff48a6e``. The run below was made from a fresh clone
of that commit, with ``build/`` linked to an empty folder, 8 threads for the
flow and 8 for the sign-off command, on 2026-12-23. The steps were
``make signoff``, then ``signoff run --release`` on each level, then
``make handoff`` and ``make handoff-check``.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
   * - ``make signoff``: partition, RTL to GDS with its ECO and views
     - 10:44
     - 17
   * - ``make signoff``: top, RTL to GDS with its ECO
     - 11:01
     - 10
   * - ``make signoff``: ``signoff run`` on the partition
     - 11:11
     - 13
   * - ``make signoff``: ``signoff run`` on the top
     - 11:24
     - 11
   * - ``make signoff``: own checks (scan shift, timing, IR, four-state,
       floorplan, layout faults)
     - 11:35
     - 10
   * - ``signoff run --release``, partition
     - 11:45
     - 7
   * - ``signoff run --release``, top
     - 11:53
     - 7
   * - ``make handoff``, ``make handoff-check``
     - 11:59
     - 1

``make signoff`` took 3,699 s in all and exited 0. Until 11:01 another clean
build (at ``1c12ada``) shared the machine, so the partition's flow time is
longer than it would be alone.

Verdicts
--------

::

    SIGNOFF PASS tone_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS symbol_aligner: 31 passed; not applicable: frozen, rebuilt, faults

and with ``--release``:

::

    SIGNOFF PASS tone_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS symbol_aligner: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - tone_partition
     - symbol_aligner
   * - setup slack, worst of both modes and corners
     - +0.051 ns
     - +0.286 ns
   * - hold slack
     - +0.057 ns
     - +0.103 ns
   * - cell area
     - 509,257 um2
     - 185,927 um2
   * - die area
     - 1,355,248 um2
     - 6,528,356 um2
   * - power, workload
     - 53.0 mW
     - 228.1 mW (partitions included)
   * - mutants caught, all and control
     - 93.3% and 85% (80% at the release, by the block bench alone)
     - 100% and 100%

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - scan shift
     - 8 partition chains of 415 and 416 flops; block chains of 1,805 to
       1,812, 164 and 32 flops
     - pass
   * - flat timing
     - func setup +0.057 ns, hold +0.057 ns; shift setup +14.05 ns;
       ``scan_en`` setup +35.08 ns, hold +0.339 ns
     - pass
   * - clock skew and insertion
     - partitions 1.56 to 1.66 ns and 0.23 ns; block 2.81 ns and 0.43 ns
     - pass
   * - SRAM offsets
     - 0.421 to 0.486 ns, each closing its SRAM's input hold
     - pass
   * - hold buffers
     - partition 0.48%, top 0.82% of cell area
     - pass
   * - IR drop
     - partition VDD 0.185%, VSS 0.160%; top VDD 0.193%, VSS 0.279%
     - pass
   * - four-state simulation
     - no control output unknown after reset
     - pass
   * - floorplan
     - utilization 52.9%, channels 26.46 um, pins, chains and layers
     - pass
   * - planted layout faults
     - late SRAM clock, late register clock, more hold cells, short period
     - each caught

Hand-off views
--------------

``make handoff`` wrote 35 views and their manifest to ``build/handoff/``
(manifest checksum ``0f756ecf``). The read-back printed, among others:

::

    tone_partition func slow: setup 0.0510 ns (0 failing), hold 0.1306 ns (0 failing), unannotated nets 0
    tone_partition shift fast: setup 6.9781 ns (0 failing), hold 0.0575 ns (0 failing), unannotated nets 0
    symbol_aligner lef: 1799.04 x 3628.80 um, 577 pins as in the netlist (east 192, north 162, south 26, west 197)
    symbol_aligner latency slow: clk_afe 0.4603 ns, clk_core 2.4458 ns, clk_ring 0.3941 ns
    symbol_aligner func slow: setup 0.2861 ns (0 failing), hold 0.2466 ns (0 failing), unannotated nets 0
    symbol_aligner func fast: setup 1.5281 ns (0 failing), hold 0.1032 ns (0 failing), unannotated nets 0
    HANDOFF CHECK PASS

Both levels' Liberty rests on the kit's SRAM Liberty, which has slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -55 C) corners; the
fast views pair the SRAMs' -55 C with the cells' -40 C.

Not checked
-----------

- The GDS of each level has filler cells but no metal density fill, and the
  kit's density rules were not run.
- Crosstalk, electromigration and dynamic IR drop.
- Mutant 100 of the partition is caught only by the partition chain bench,
  which a release does not count.
- The hand-off views were read back in OpenROAD and STA only, not by another
  tool.
