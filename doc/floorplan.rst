Floorplan
=========

The block is four identical partitions (``tone_partition``) stacked from
north to south under a top band, each spanning the block from west to east.
A partition holds its four 256 x 64 SRAMs in two rows along its north and
south edges with the logic band between them, and every partition is
hardened once and placed four times as a macro. The scripts that build these
floorplans are in ``flow/tone_partition`` and ``flow/symbol_aligner``, and
they find every macro and port by name.

.. image:: images/symbol_aligner_placed.png
   :width: 30%

.. image:: images/tone_partition_placed.png
   :width: 60%

Partition
---------

Width
~~~~~

The SRAM row sets the width. Two macros (784.48 um each) stand side by side
with a gap between them for the chain, clock and scan pins, and a margin at
each end for the tone pins and their wiring.

================================ ==========
item                             width (um)
================================ ==========
west end                         15.36
coefficient bank                 784.48
gap                              99.52
error bank                       784.48
east end                         15.36
die                              1699.20
core (4.8 um in from each side)  1689.60
================================ ==========

The ends and the gap are whole placement sites (0.48 um), so that the
macros, the tracks and the pins share one grid.

Height
~~~~~~

The core is sized as placed cell area over 0.53 plus the SRAM area, and the
height follows from the core width. We take the placed area from the first
synthesis of the complete RTL, with every flop counted as the scan flop
``sg13g2_sdfrbpq_1`` (63.5 um2) and 20% added for the clock tree and repair.

============================================ =============
quantity                                     value
============================================ =============
cells, without buffers and ties              26,480
flops                                        3,323
logic area with scan flops                   422,536 um2
placed area (x 1.2)                          507,043 um2
SRAM area (4 x 784.48 x 118.78)              372,722 um2
core area (507,043 / 0.53 + 372,722)         1,329,407 um2
core height (over 1,689.6 um)                786.8 um
core height, rounded up to 209 rows of 3.78  790.02 um
die (core and 3.78 um at each edge)          1699.20 x 797.58 um
============================================ =============

A later synthesis of the RTL (26,188 cells, 3,324 flops) gives 785.4 um, so
the outline stands. Note that the partition came out larger than the 19,000
cells that were planned, so the height is about 130 um more than the first
estimate of 560 to 660 um.

SRAM rows
~~~~~~~~~

* Coefficient banks are placed west, beside the rotation and the
  multipliers. Error banks are placed east, beside the output stage and the
  accumulator.
* Bank 0 of each pair (even lines) is the north row in R0, so its pins face
  south into the logic band. Bank 1 (odd lines) is the south row in MX, so
  its pins face north.
* Both rows are flush with the core edge. The logic band between them is
  552.46 um tall.
* A keep-out of 10 um runs along each SRAM's pin edge for the fan-out of
  about 200 signal pins and 140 tied test pins, and one of 5 um at its ends.

The scripts find the macros by their instance paths
(``u_coef_bank.g_bank[0].u_sram.u_macro`` and so on), so a renamed bank stops
the floorplan instead of being placed in the wrong slot.

Pins
~~~~

============ ================================================= ============================
edge         pins                                              layer and pitch
============ ================================================= ============================
west         ``tin_*`` (49)                                    Metal3, 1.26 um
east         ``tout_*`` (48)                                   Metal3, 1.26 um
north (gap)  ``scan_in``, ``dn_*_in``, ``up_*_out``,           Metal2 and Metal4 in turn,
             ``clk_core``, ``rst_core_n``, ``test_mode``,      0.48 um
             ``scan_en``, ``pos_*`` (111)
south (gap)  ``scan_out``, ``dn_*_out``, ``up_*_in`` (93)      as north
============ ================================================= ============================

The tone pins sit at mid-height of the logic band, and the outputs take the
heights of the inputs in list order. A south pin takes the x of its north
partner, so that a hop from one partition to the next crosses the channel
straight. Groups are 2.88 um apart.

Power grid
~~~~~~~~~~

* Metal1 rails follow the rows.
* TopMetal1 straps, 4 um wide in VDD and VSS pairs every 60 um, run the full
  height and are the partition's supply pins.
* Over each SRAM, Metal5 straps 2 um wide every 18 um cross its Metal4
  ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and reach the TopMetal1 straps.
  The pitch puts straps of both nets over ``VDD!`` (the lower third of the
  macro) and over ``VDDARRAY!`` in either orientation.

Signals route on Metal2 to Metal5.

Top
---

Stack
~~~~~

The top is 49.92 um wider than a partition on each side. From south to north:

=============================== =========== ============
area                            height (um) y (um)
=============================== =========== ============
south strip                     30.24       0
``u_part3``                     797.58      30.24
channel                         26.46       827.82
``u_part2``                     797.58      854.28
channel                         26.46       1651.86
``u_part1``                     797.58      1678.32
channel                         26.46       2475.90
``u_part0``                     797.58      2502.36
channel                         26.46       3299.94
top band                        302.40      3326.40
die                             3628.80
=============================== =========== ============

The die is 1799.04 x 3628.80 um, so the block is 2.02 times as tall as it is
wide, which meets the requirement of about twice as tall as wide. Each channel
is seven rows (26.46 um), within the 30 um limit for plain channels, and
every partition origin is on the Metal2 and Metal3 track grid, so partition
pins are on the top's tracks.

Top band
~~~~~~~~

* The loop-state SRAM (64 x 64) is placed west and the tone table
  (256 x 32) east, both along the band's south edge in MX, so their pins face
  north into the band.
* The middle of the band's south edge stays open for the chain master, right
  above ``u_part0``'s chain pins.
* The band's logic is not fenced. The placer draws the ring node and the
  register space to the ring pins on the north edge, and the chain master to
  the chain pins of ``u_part0``.

Pins
~~~~

* ``tin<p>_*`` and ``tout<p>_*`` are on the west and east edges at the
  heights of partition p's own tone pins, so each tone crosses the side strip
  on one track through its port buffer.
* ``clk_core`` enters on the west edge at the channel between ``u_part1``
  and ``u_part2``, the nearest channel to mid-height, and its trunk runs in
  the west strip.
* The ring ports, ``sf_strobe``, ``clk_ring``, ``clk_afe``, the resets, the
  test controls, ``scan_in[9:0]`` and ``scan_out[9:0]`` are on the north
  edge. Every scan chain ends in the band, so each scan output sits beside
  its scan input.
* The NCO port sits at the east end of the south edge, where its route comes
  down the east strip.

Power grid
~~~~~~~~~~

* Metal1 rails follow the top's rows in the band, the strips and the
  channels.
* TopMetal1 straps (4 um, pairs every 60 um) serve the top's own areas.
* TopMetal2 straps (6 um, pairs every 48 um) run over everything and are the
  block's supply pins. A macro grid joins them to each partition's TopMetal1
  supply pins with vias only.
* The top's two SRAMs get Metal5 straps every 16 um, which cross
  ``VDD!`` and ``VDDARRAY!`` of both macros in MX.

Signals route on Metal2 to Metal5, and TopMetal1 is open to signals over the
channels only.

Side strips
~~~~~~~~~~~

The strips carry every top net that must pass a partition, because the
partitions block every layer up to TopMetal1:

* west: the ``clk_core`` trunk from the pin to the band and the branch to
  each partition's clock pin, along the channel above it
* east: the NCO port's nets from the band to the south edge, the return hop
  of chains 0 to 7 from ``u_part3``'s scan outputs, along the south strip,
  to the band, and a ``scan_en`` branch to each partition's pin, along the
  channel above it

The clock, scan and ``scan_en`` routes are built by our scripts with a
buffer every 600 um at points along the strip and the channel, so that the
placement estimate and the route agree. The NCO nets are left to the placer
and repair.

The strips were first 24.96 um wide. Global routing of the top then ended
with 8,324 overflows (run t8), almost all over the partitions, where the
abstract leaves no capacity. The 26 nets of the NCO port run from the band
down the east strip to the south edge, and the router saw only two gcells of
seven vertical tracks each in that strip, so it took the straight line across
the partitions instead. Each strip is now 49.92 um, which doubles the
vertical capacity there and adds 50 um to the width of the block.

Placement results
-----------------

The figures below are at detailed placement with ideal clocks at the slow
corner. Utilization is the standard-cell area over the core less the macros.
The top's figure counts its band, strips and channels, which hold few cells.

=============== ===== ========== ======== ========== ===========
level           run   cells      WNS (ns) TNS (ns)   utilization
=============== ===== ========== ======== ========== ===========
tone_partition  p10   31,708     +0.08    0.00       48.3%
symbol_aligner  t6    10,130     +0.41    0.00       20.5%
=============== ===== ========== ======== ========== ===========

Setup is repaired once at placement. The top's slack rests on partition
timing views written after a clock tree without repair, so it is an
estimate. After the tree, repair and routing the partition reaches 52.8%
(run p36), against the 53% target.

Spare cells
-----------

Release 1.2 adds a field of spare cells to both levels, so that a logic fault
found after tape-out can be fixed on metal alone. The spare stage places the
islands in the routed release 1.1 layouts, in sites that filler cells held,
with every release cell fixed. Islands stay out of the SRAM keep-outs, the
tone-pin ends and the ``clk_core`` trunk.

.. image:: images/symbol_aligner_spares.png
   :width: 30%

.. image:: images/tone_partition_spares.png
   :width: 60%

Islands
~~~~~~~

============= ============================================================ ========== ==========
island        cells                                                        input pins area (um2)
============= ============================================================ ========== ==========
full          ``sg13g2_sdfrbpq_1``, 2 x ``sg13g2_inv_1``,                  26         170.55
              ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_nand3_1``,
              ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
              ``sg13g2_xnor2_1``, ``sg13g2_buf_4``, ``sg13g2_tielo``
reduced       ``sg13g2_buf_4``, 2 x ``sg13g2_inv_1``, ``sg13g2_nand2_1``,  8          58.06
              ``sg13g2_mux2_1``, ``sg13g2_tielo``
clock buffer  ``sg13g2_buf_4``, reserved in a full island                  1          14.52
============= ============================================================ ========== ==========

The areas are from the kit's LEF. Every spare input, the flip-flop's D, SCD,
SCE, CLK and RESET_B included, is on the island's tie net, driven by the
``L_LO`` output of its ``sg13g2_tielo``, and every output is unconnected. A
full island gets the reserved clock buffer when no clock leaf with fewer than
8 sinks lies within about 100 um of its flip-flop. The instances are named
``spare_<island>_<cell>`` (``spare_p07_mux2``, ``spare_p07_clkbuf4``).

Partition
~~~~~~~~~

The plan put 27 full islands on a grid of 9 columns by 3 rows over the logic
band, which is 1,689.6 um wide and 532.46 um tall between the SRAM
keep-outs. The column pitch is then 187.7 um and the row pitch 177.5 um, so
no cell of the band is farther than 93.9 + 88.7 = 183 um (Manhattan) from
the centre of its nearest island, against a limit of 200 um. The chain-hop
registers and lockup latches in the pin gaps (core x 805 to 894 um at both
edges) would be about 256 um from the nearest island of that grid, so the
gaps need islands of their own.

A full island is anchored on its flip-flop, which needs a run of 37 free
sites (16.8 um and a site each side). The routed release has only about 900
such runs among 18,840 runs of fill, so an island lands up to 130 um from
its grid point (``flow/scripts/eco/spare_sites.py`` picks, of the runs in
reach, the one that keeps the cells around the grid point closest to an
island). On the 9 by 3 grid this left 201 to 206 um. The built field
therefore has 10 columns by 3 rows over the band (column pitch 168.96 um,
173 um at the grid points) and one island in each pin gap (regions
``band_north_gap`` and ``band_south_gap``), 32 full islands in all. The
largest distance from any cell of the partition, the cells in the gaps
included, to the nearest spare of each type is 189.1 um.

An island of the middle row has islands one row pitch above and below it, so
removing it changes the largest distance little (about 186 um on the plan's
grid, by calculation). The planted fault of the spare-field check therefore
removes the outer island farthest from the middle column, the south-west
island ``p00``, which leaves 329.6 um (``make spare-field-fault``).

Top
~~~

About 10 full islands (``t00`` and on) are spread over the top band, among
the ring node and register space, the chain master, the NCO crossing and the
loop filter, and the spare list gives the clock domain of each. Outside the
band the top holds small groups of cells far apart, and each group gets a
reduced island (``r00`` and on) beside it:

* each group of tone port buffers in the west and east strips
* the repeaters in the channels and in the east and south strips

The routed top has 10 full and 16 reduced islands. The full islands' sites
come from a minimax search over the band's cells, which puts every band cell
within 194 um of a site. The flip-flops then need runs of free sites, of
which the band has about 400, and the other cells of an island spread up to
41 um around its flip-flop in the crowded band, so the band's largest
distance is 209.2 um to the nearest flip-flop and 230.8 um to the nearest
tie cell, against 200 um. An eleventh full island did not help (208.5 um in
a trial) and would pass the 1.5% budget, so the miss stays open. A group is
a set of at least 20 cells outside the band linked by steps of at most
60 um. There are 12 (1,331 cells), and every one of their cells is within
92.2 um of a reduced island. The other 101 cells outside the band (lone
repeaters of long wires, clock trunk buffers) are in no group and are only
reported.

Budget and distances
~~~~~~~~~~~~~~~~~~~~

The spares of a level may take about 1% of its own standard-cell area
(SRAMs and partitions aside), and at most 1.5%. The planned counts give:

.. list-table::
   :header-rows: 1

   * - level
     - own area
     - planned spares
     - planned share
     - spares, release 1.2
     - share
   * - ``tone_partition``
     - 509,275 um2
     - 27 full, 4,605 um2
     - 0.90%
     - 32 full, 5,472 um2
     - 1.07%
   * - ``symbol_aligner``
     - 185,927 um2
     - 10 full and 16 reduced, 2,634 um2
     - 1.42%
     - 10 full, 16 reduced and 5 reserved clock buffers, 2,707 um2
     - 1.46%

The core less the SRAMs is 962,096 um2 in the partition, so the planned
4,605 um2 of spares would raise its utilization by 0.48 points, from 52.9% to
about 53.4%. With the 32 islands built, the routed release 1.2 partition is
at 53.5% with spares and 52.9% without (``make floorplan-final``).

Each region is held to its own distance, from every standard cell in it to
the nearest spare of each type:

=============== ==================================== ========== ==================================
level           region                               limit      largest, release 1.2
=============== ==================================== ========== ==================================
tone_partition  logic band, pin gaps included        200 um     189.1 um
symbol_aligner  top band                             200 um     230.8 um, open
symbol_aligner  top band, flip-flop alone            200 um     209.2 um, open
symbol_aligner  port buffer and repeater groups      100 um     92.2 um
=============== ==================================== ========== ==================================
