Symbol aligner specification
============================

The symbol aligner sits between the FFT and the crosstalk canceller of a VDSL2
17a vectoring line card. It takes the FFT output of 32 lines of a vectored
group, removes each line's residual timing offset by a per-tone rotation,
applies a per-group complex correction, and hands the tones to the canceller
aligned, so that tone k of every line arrives in the same cycle. It also
measures each line's timing error on a pilot tone and steers the sample-clock
synthesizer. The processor carries two of these blocks.

The block is built in IHP SG13G2 at 141.312 MHz from four identical hardened
partitions, stacked north to south, and a top level. The bit-exact behaviour at
the ports and registers is given in the interface specification, and this note
does not repeat it. Here we describe how the block is built, floorplanned,
clocked and verified, and derive its sizes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 14 30

   * - level
     - module
     - instances
     - cells, planned and synthesized
     - SRAMs
   * - partition
     - ``tone_partition``
     - ``u_part0`` (north) to ``u_part3`` (south)
     - 19,000 each, 26,188 (run p9)
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - top
     - ``symbol_aligner``
     - the block
     - 12,000 of its own, 7,560 (run t5)
     - RM_IHPSG13_1P_256x32_c2_bm_bist (tone table),
       RM_IHPSG13_1P_64x64_c2_bm_bist (loop state)

The synthesized counts leave out buffers and ties. They stand as the
corrected sizes, and the outlines below are fitted to them.

``LINES`` is the number of interleaved lines a partition carries. It must be
even, because the bank schedule below alternates banks on the line's least
significant bit. We planned 8 and allowed 6 after the first synthesis. Six
lines save only 2.6% of the cells, because the multipliers, the rotation and
the accumulator are shared by all lines, and would carry 24 lines a block
instead of 32, so ``LINES`` stays at 8 (run record "Partition first
synthesis").

Function
--------

Tone stream
~~~~~~~~~~~

Each partition takes one tone per cycle on ``clk_core`` for its ``LINES``
lines, in tone-major order with the lines interleaved fastest. A symbol is
``LINES`` x 4096 contiguous valid cycles out of the 35,328 cycles of a 4 kHz
symbol, which leaves a gap of 2,560 cycles at ``LINES`` = 8. The ports are
valid streams without backpressure, 49 bits in and 48 bits out a partition.
The four streams arrive aligned and leave aligned, after a latency that is the
same for every line and tone.

Rotation and correction
~~~~~~~~~~~~~~~~~~~~~~~

The rotation generator multiplies the tone index by the line's active delay
(12 x 24 bits) and takes the phase from bits [23:8] of the product, so one
delay step turns tone 4095 by 0.09 degrees. Cosine and sine come from a
256-entry quarter-wave table in logic with quadrant folding.

The multiplier chain first forms the rotated input u = x w and then applies the
group's correction, y = u c. The correction is one 16-bit complex word per
group of 32 tones per line, held in the coefficient banks and set to 1.0 by the
init sequence after reset. Forming u before the correction lets the error term
below use the signs of u, which point along the correction's own error for a
correction of any phase.

Each line has a pending delay, written by the pilot loop, and an active delay,
loaded from the pending one at the start of every symbol, so a whole symbol is
rotated with one delay.

Sync symbols, accumulator and updater
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The superframe strobe marks the first tone of a sync symbol, whose tones carry
known reference points. The top's superframe counter turns it into a sync code
(sync, first and last of a window) and sends it down the partition chain ahead
of the symbol.

In a good sync symbol, with the accumulator enabled, every tone's error against
its reference point is rotated by the conjugate signs of u, scaled by 1/16 with
rounding half away from zero, clipped to 1023 >> W and added into the group's
16-bit error sum. The sums live in the error banks. A window is
2^W sync symbols (W from 0 to 7), and its first sync symbol starts every sum
from zero.

At the last tone of each group in the last sync symbol of a window, the sign-LMS
updater moves the group's correction by one step of mu = 2^-STEP against the
signs of the new sum and clears the sum. Only the sign of the sum is used, and
the clip keeps a full window of 32 x 2^W terms within 32,736, so the sum never
reaches its rail and its sign is exact. Small errors keep their resolution at
every W.

Pilot loop and NCO steering
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition captures the output of the pilot tone of every line into a pilot
register. Once a symbol, 4 ``LINES`` - 11 cycles after the last capture, the
top's loop reads the pilot register of each enabled line over the chain, takes
the phase error as the cross product with the pilot's reference point, and runs
a PI loop with shift gains. The integral term ``F`` is the line's frequency
offset and the proportional path gives the new delay, which is written to the
line's pending delay register. The loop state is two words a line in the
64 x 64 macro.

After the last enabled line, the top adds the scaled sum of the enabled lines'
frequency terms into ``NCO_ACC`` and offers the result to ``clk_afe`` as that
symbol's NCO word. Each word is the absolute frequency offset of the sample
clock, so a lost or skipped word loses no correction. The loop needs at most 64
chain accesses a symbol at about 10 cycles each, which is well inside the
symbol.

Partition pipeline
------------------

A tone that the input register captures at edge k is in the output register at
edge k + 12, so L = 12. The requirement allows 13 cycles, and we keep the
thirteenth in reserve for timing closure. The table gives the stage split.

.. list-table::
   :header-rows: 1
   :widths: 10 48 42

   * - stage
     - datapath
     - banks and accumulator
   * - c0
     - input register, sequence check, reference quadrant from the table
       words, position outputs ``pos_*``
     -
   * - c1 to c3
     - the line's active delay, then the phase (bits [23:8] of tone x delay)
       as two half products and their sum
     -
   * - c4, c5
     - quarter-wave table, then quadrant folding, giving w
     - coefficient bank address from the c5 tags
   * - c6 to c8
     - x w as half products, sums with rounding, and saturation, giving u.
       x waits in a delay line beside the rotation generator
     - coefficient bank read on the c6 edge, read register at c7, the
       entry's half selected at c8. The symbol takes its sync class at c8
   * - c9 to c11
     - u c in the same three stages, giving y
     -
   * - c12
     - output register ``tout_*`` at the east edge, pilot capture
     -
   * - c13 to c15
     -
     - e = y - r, then s = e conj(sgn(u)), then t. Error bank read on the
       c14 edge, read register at c15
   * - c16, c17
     -
     - new sum register at c16, error bank write on the c17 edge
   * - c17 to c19
     -
     - updater step and saturation, correction write on the c19 edge

The coefficient banks, the rotation generator and the multipliers are on the
west half of the partition, and the output register, accumulator and error
banks on the east half. The path from the c11 register to the output register
crosses the partition, up to about 1,600 um, with no logic on it.

The last bank write of a tone lands seven cycles after the tone has left the
output register. The chain may therefore serve a bank access only when no bank
write is pending, which the service rule of the interface specification
states.

Bank schedule
~~~~~~~~~~~~~

Even lines use bank 0 and odd lines bank 1 of each pair, and ``LINES`` is even,
so a bank is read at most every other cycle, on the edges of one parity. A
write that lands an odd number of cycles after the read of its own tone falls
on an edge of the other parity, when that bank has no read. The error bank is
read on c14 and written on c17, three cycles later. The updater's correction
write on c19 is thirteen cycles after the coefficient read on c6. The error
write lands before the next read of the same entry, ``LINES`` cycles after the
first, for ``LINES`` of 6 and 8. The correction is written at the last tone of
its group, so the next read of that entry comes in the next symbol, and a
gap of at least 16 cycles between symbols keeps it clear of the write.
Release 1.0 left a shorter gap undefined. From release 1.1 a start fewer than
16 cycles after a good symbol drops that symbol's bank writes that have
not yet reached the write stage (Special cases, Short gap), so no write can
meet a read of the next symbol.

Two entries share a 64-bit word. Every write from the accumulator, the updater
and the chain uses the bit mask, so that only the entry's half of the word
changes and the neighbouring group is not written back from a stale read.

A symbol must be contiguous for this schedule. One idle cycle would shift the
line slots and put a write on a read cycle, which is why the input stage checks
the sequence and suppresses bank writes for the rest of a broken symbol.

Partition chain
~~~~~~~~~~~~~~~

The top reaches the partitions through a chain on ``clk_core`` with one
register a hop and the same pins on every partition. Requests go down from the
north edge to the south edge, answers come up, and P(n)'s south pins face
P(n+1)'s north pins across the channel. A request reaches P3 four edges after
the top drives it. Tone-table broadcasts and sync codes are not answered and
take priority over loop and ring traffic, and the master keeps one answered
access outstanding, so answers never meet. A partition holds one broadcast of
each kind until it can serve it, so a broadcast that a ring access causes is
answered only after an answered read of each partition, which that partition
serves after the broadcast.

Top level
---------

The top band holds these units:

* the ring node on ``clk_ring``, which forwards frames, takes requests for the
  block and passes them to ``clk_core`` through a request and acknowledge
  handshake
* the register space and the chain master on ``clk_core``
* the superframe counter, which counts symbols from partition 0's position
  outputs and sends the sync codes
* the tone-table sequencer with the 256 x 32 macro, which broadcasts table word
  w + 1 to every partition while partition 0's input is in word w, and table
  word 0 to ``TT_WORD0`` whenever it is written
* the pilot loop with the 64 x 64 loop-state macro
* the NCO accumulator and, on ``clk_afe``, the NCO output stage with its
  handshake
* the top's init sequencer, which clears the loop state in 64 cycles after reset

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 14 10 22

   * - clock
     - source
     - port side
     - func period
     - shift period
     - contents
   * - ``clk_core``
     - line-card PLL, four times 35.328 MHz
     - west, mid-height
     - 7.0765 ns
     - 50 ns
     - partitions, top datapath, register space, chain, all 18 SRAMs
   * - ``clk_ring``
     - control plane, asynchronous
     - north
     - 50 ns
     - 50 ns
     - ring node and its end of the handshake
   * - ``clk_afe``
     - sample-clock synthesizer, asynchronous
     - north
     - 28.300 ns
     - 50 ns
     - NCO output stage and its end of the handshake

The ``clk_afe`` period is that of 35.328 MHz + 200 ppm (28.3005 ns), rounded
down. Uncertainty is 0.21 ns for setup and 0.05 ns for hold in both modes, with
5% OCV on cells and nets, early and late.

In ``func``, ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
In ``shift`` only ``test_mode`` is held, at 1. ``scan_en`` is a timed input
there, with a port budget against the mean register arrival of ``clk_core``,
so that its change ahead of a capture edge is checked at every scan flop and
at the test enable of every bank clock gate. The shift and the capture paths
are both timed at 50 ns.

The three clocks are asynchronous to each other and are not put in clock
groups. Every crossing path is bounded by ``set_max_delay -ignore_clock_latency``
at one ``clk_core`` period of the mode (7.0765 ns in ``func``, 50 ns in
``shift``), with ``set_false_path -hold``. The bound is no longer than any
receiving period, so held data has settled before the synchronized request
that announces it is used. The crossings are:

* ring to core: request level, address and write data
* core to ring: acknowledge level and answer
* core to afe: request level and NCO word
* afe to core: acknowledge level
* the three resets into the synchronizers of the domains that they clear

Each handshake level is received through a two-flop synchronizer, and the held
data registers have no reset. Synchronizers and clock gates are wrappers around
kit cells.

Resets
------

Each reset is asserted asynchronously in its own domain and released through a
two-flop synchronizer of that domain. The top has one for each domain and every
partition has its own for ``rst_core_n``. A domain that keeps running sees
another domain's reset only through a two-flop synchronizer of its own, as a
synchronous clear of its end of the shared handshake, so a foreign reset does
not change a flop of a running domain between its clock edges. In
``test_mode`` the synchronizers are bypassed so that shift is not disturbed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 38 14

   * - reset
     - clears
     - seen by the other domains as
     - minimum length
   * - ``rst_core_n``
     - all ``clk_core`` logic, then the inits run (256 cycles in the
       partitions, 64 at the top)
     - ring: error answer for the access in progress and for every request
       until the release has passed the core's and the node's
       synchronizers. afe: its end returns to idle, and an offered word
       stays until taken
     - 200 ns
   * - ``rst_ring_n``
     - the ring node and its end of the handshake
     - core: its end returns to idle. The chain master keeps an access that
       it has sent, discards its answer and takes no new ring request until
       that answer has arrived
     - 200 ns
   * - ``rst_afe_n``
     - the NCO output stage, ``nco_valid`` falls
     - core: its end returns to idle, a word not yet loaded is dropped and
       the next symbol's word carries the accumulated offset
     - 200 ns

The chain master is outside the ring reset on purpose. A ring reset in the
middle of a chain access would otherwise let the next read take the abandoned
access's answer.

The ring node itself needs four ``clk_ring`` cycles after its reset
synchronizer has taken the release. For two it is still in reset and loses
any frame, and for two more its copy of the core's ready level is still
clear, so it answers a request with status error. The interface
specification (section Resets) gives the rule that software must follow.

The minimum length follows from the slowest clock, which is ``clk_ring`` at
50 ns in ``func`` and every clock in ``shift``. A reset can be asserted just
after an edge of a receiving clock, so a two-flop synchronizer passes it after
at most three periods (150 ns), and the handshake end that it clears is idle at
the next edge. Four periods, 200 ns, therefore cover every synchronizer and
every handshake end before the reset domain leaves reset. The same length
serves all three resets, so that they can be tested alone and together with one
figure.

Scan and clock gating
---------------------

Every flop is a scan flop (sg13g2_sdfrbpq_1). The flow stitches the chains
after global placement, so that each chain follows the placed flops.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 44 16

   * - chain
     - clock
     - scan in
     - path
     - scan out
   * - 0 to 7
     - ``clk_core``
     - north edge
     - P0, P1, P2 and P3, each partition segment entering at its north edge
       and leaving at its south edge, then the return hop to the top band
       and one column of the top's ``clk_core`` flops, south to north
     - north edge, beside ``scan_in``
   * - 8
     - ``clk_ring``
     - north edge
     - ring node
     - north edge
   * - 9
     - ``clk_afe``
     - north edge
     - NCO output stage
     - north edge

The partitions come first, so that every partition's scan input is driven as
the RTL drives it: ``u_part0`` from the block's ``scan_in[7:0]`` and each
other partition from the ``scan_out`` of the one above. Equivalence compares
every input of a hardened instance in functional mode. The first full pass
put the top's flops ahead of P0, which drove ``u_part0/scan_in[7:0]`` from
the top's lockup latches, and equivalence failed on those eight pins
(runs t10 to t15).

The return hop leaves P3's scan outputs southwards, runs east along the
south strip and north up the east strip into the band. Stitching places an
sg13g2_buf_4 every 600 um, which repair then resizes or removes, so that two
to six buffers a hop remain. It is about 4.2 mm long. The chain then takes
its column of the band's flops from south to north and ends at the north
edge. The hop carries data only in shift, but the kit's Liberty checks the
scan data pin whatever the scan enable, so it is timed in both modes.

A partition has 3,324 flops, so each of its eight segments holds 415 or 416.
With the top's column, chains 0 to 7 hold 1,805 to 1,812 flops, and chains
8 and 9 hold 164 and 32 (release run at ``ff48a6e``, the same as in the
earlier order). Release 1.3 adds the correction-update flag to chain 5 of
each partition, which then holds 417 and 1,816 flops.

A lockup latch (sg13g2_dllrq_1), transparent while the clock is low, ends
every partition segment and every chain 0 to 7 at the top, 40 latches in
all. The hop between two segments may see up to the 0.8 ns skew of the whole
block, and the latch gives it half a shift period of hold instead of a
string of hold buffers. The flow moves each latch beside the last flop of its
segment and clocks it from that flop's leaf net, or from a copy of the leaf's
buffer where the leaf already drives eight pins. Up to runs p36 and t15
stitching left them on the net of the clock pin.

``scan_en`` reaches every scan flop and the test enable of every bank clock
gate, about 3,300 pins in a partition. Case analysis hides it from port
buffering and repair in ``func``, so the flow builds its tree before the
clock tree. The loads are split by area into groups of at most eight, the
Liberty's fanout limit, each driven by a buffer at its centre. The levels
above are built the same way, with sg13g2_buf_2 at the leaves, then
sg13g2_buf_4 and sg13g2_buf_8, up to an sg13g2_buf_16 root at the port.
At the top, each partition's ``scan_en`` pin gets a branch of its own from
the root, along the north edge, down the east strip and along the channel
above the partition, with an sg13g2_buf_8 every 600 um, because the top
cannot route across a partition. ``scan_en`` is timed in ``shift`` with the
port budgets of the timing constraint notes.

The coefficient and error banks, with the registers that serve them, are
clock gated by sg13g2_slgcp_1 with ``scan_en`` as its test enable. The
coefficient banks run during symbols, init and chain accesses. The error banks
run only in good sync symbols with the accumulator enabled, in init and in
chain accesses.

Floorplan
---------

Partition
~~~~~~~~~

The partition's width is set by its two SRAMs side by side in each row.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - width (um)
   * - west end
     - 15.36
   * - coefficient bank, RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48
   * - gap for the chain, clock and scan pins
     - 99.52
   * - error bank
     - 784.48
   * - east end
     - 15.36
   * - outline
     - 1,699.20 (3,540 sites of 0.48 um)

The core lies 4.8 um inside the outline on the west and east and one row
(3.78 um) inside it on the north and south, so it is 1,689.60 um wide.

The height follows from the utilization target. Utilization is the
standard-cell area (all placed cells except fill and decap) over the core area
less the SRAM area, so the core area is the placed area / 0.53 + 372,722 um2,
the SRAM area being 4 x 784.48 x 118.78 um2. The core height is rounded up to
whole rows of 3.78 um.

.. list-table::
   :header-rows: 1
   :widths: 18 16 22 16 14 14

   * - placed area (um2)
     - core area (mm2)
     - core height (um)
     - outline height (um)
     - logic band (um)
     - block aspect
   * - 330,000
     - 0.995
     - 589.68 (156 rows)
     - 597.24
     - 352.1
     - 1.62
   * - 350,800
     - 1.035
     - 612.36 (162 rows)
     - 619.92
     - 374.8
     - 1.67
   * - 360,000
     - 1.052
     - 623.70 (165 rows)
     - 631.26
     - 386.1
     - 1.70
   * - 400,000
     - 1.127
     - 669.06 (177 rows)
     - 676.62
     - 431.5
     - 1.80
   * - 507,043, built
     - 1.329
     - 790.02 (209 rows)
     - 797.58
     - 552.46
     - 2.02

The logic band is the core height less the two SRAM rows. The aspect is that
of the planned block (Block below) in the first four rows and of the built
block in the last. The plan expected 360,000 to 400,000 um2 placed (see
Area), and the first outline was drawn at 619.92 um for about 351,000 um2.

The first synthesis of the complete RTL (run p4) gave 422,536 um2 of logic
with scan flops, about 30% above the plan. With 20% for the tree and repair
that is 507,043 um2 placed, a core of 1,329,407 um2 and 209 rows, so the
partition is built at 1,699.20 x 797.58 um with a logic band of 552.46 um
(floorplan notes). Run p36 places 508,620 um2 of cells in it at 52.8%.

The SRAMs line the north and south edges with the logic band between them.

.. list-table::
   :header-rows: 1
   :widths: 30 26 14 30

   * - macro
     - place
     - orientation
     - pins
   * - coefficient bank 0 (even lines)
     - north row, west
     - R0
     - facing south
   * - error bank 0 (even lines)
     - north row, east
     - R0
     - facing south
   * - coefficient bank 1 (odd lines)
     - south row, west
     - MX
     - facing north
   * - error bank 1 (odd lines)
     - south row, east
     - MX
     - facing north

All 346 signal pins of the macro are on one long edge on Metal2. The kit's LEF
blocks Metal1 to Metal3 over the whole macro and Metal4 around its supply
stripes, so the logic band sees every pin and Metal5 crosses the macros
freely. The 141 BIST pins of each macro are tied off. A band of 10 um along
each macro's pin edge and 5 um at its short ends is kept free of cells for the
pin fan-out.

The tone inputs are on the west edge and the tone outputs on the east edge, at
the height of the logic band. The chain, clock, reset, test and scan pins are in
the gap between the SRAMs at the middle of the north and south edges, as
listed in the partition port table of the interface specification.

Block
~~~~~

From north to south the block holds the top band, then each partition with a
plain channel of at most 30 um above it, and a strip along the south edge.
Strips along the west and east edges hold the top's port buffers, the
``clk_core`` trunk and the partitions' clock branches (west), and the NCO
route, the scan return hop and the ``scan_en`` branches (east).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan (um)
     - built (um)
   * - width
     - 1,699.20 + 2 x 25 = 1,749.20
     - 1,699.20 + 2 x 49.92 = 1,799.04
   * - top band
     - 300
     - 302.40
   * - four partitions with their channels
     - 4 x (30 + 631.26 to 676.62) = 2,645 to 2,826
     - 4 x (26.46 + 797.58) = 3,296.16
   * - south strip
     - 30
     - 30.24
   * - height
     - 2,975 to 3,157
     - 3,628.80
   * - aspect, height over width
     - 1.70 to 1.80
     - 2.02

The requirement asks for a block about twice as tall as wide. The plan
reached only 1.70 to 1.80 for the expected area, because the width is fixed
by the SRAM row and the height by 53% utilization, and it would have
reported a lower aspect rather than pad the partitions. Two changes moved the
built block away from the plan:

* The first synthesis made each partition 797.58 um tall instead of about
  620 um (Partition above).
* Global routing of the top in run t8 ended with 8,324 overflows, because
  the 26 nets of the NCO port found only two gcells of seven vertical tracks
  in the 24.96 um east strip and crossed the partitions instead. Both side
  strips were widened to 49.92 um from run t9 on.

The built block is 1,799.04 x 3,628.80 um, 2.02 times as tall as wide. Each
channel is seven rows (26.46 um), within the 30 um limit.

The top band holds the ring node and register space along its north edge and
the chain master at the middle of its south edge. The loop-state macro (west)
and the tone table (east) lie along its south edge in MX with their pins facing
north, leaving the middle open above the partitions' chain pins. The plan gave
the band 410,000 um2 beside its macros, so that the top's own logic (about
240,000 um2 placed, taking the partitions' mean cell size) would sit at about
59%, and the band would grow by 17,000 um2 for every 10 um if the first
synthesis gave more. It gave 7,560 cells of the top's own instead of 12,000
(run t5), so the band keeps its planned height, 302.40 um (80 rows).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - block ports
   * - west
     - ``tin<p>_*`` at the height of partition p's logic band, ``clk_core``
       in the channel between ``u_part1`` and ``u_part2``
   * - east
     - ``tout<p>_*`` at the height of partition p's logic band
   * - north
     - ``sf_strobe``, ``ring_*``, ``ring_id``, ``clk_ring``, ``clk_afe``,
       the three resets, ``test_mode``, ``scan_en``, ``scan_in[9:0]``,
       ``scan_out[9:0]``
   * - south
     - ``nco_valid``, ``nco_word``, ``nco_ready``, at the east end

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - level
     - signals
     - grid
     - supply pins
   * - partition
     - Metal2 to Metal5
     - Metal5 (horizontal) and TopMetal1 (vertical)
     - TopMetal1 straps
   * - top
     - Metal2 to Metal5 in its own areas, TopMetal1 over the channels
     - TopMetal1 in its own areas, TopMetal2 over everything
     - TopMetal2 straps

Signals start at Metal2 because Metal1 carries the cell rails, which keeps
the routing inside the Metal1 to Metal5 that the requirements allow.

The SRAMs bring their supplies out as vertical Metal4 stripes. In each macro
most ``VDD`` stripes cover only the 38.8 um next to the signal edge, the
``VDDARRAY`` stripes cover the 73.3 um beyond it, and ``VSS`` runs the full
height. The partition's Metal5 straps therefore need at least one strap of each
supply over each of the two regions of every macro. The top's TopMetal2 straps
join the partitions' TopMetal1 pins where they cross.

Budgets
-------

All figures are at the slow corner (1.08 V, 125 C) unless marked fast
(1.32 V). The SRAM figures are read from the kit's slow-corner and fast-corner
Liberty of RM_IHPSG13_1P_256x64_c2_bm_bist. The top's two macros have the same
control-pin tables, and their clock to output differs by less than 25 ps. The
kit's fast SRAM views are characterized at -55 C and its fast standard cells
at -40 C, and we time the fast corner with both as they are.

SRAM read
~~~~~~~~~

The Liberty gives ``A_CLK`` to ``A_DOUT`` as 5.15 ns at the sharpest clock
slew and lightest load, 5.20 ns at a 107 ps clock slew and 5 fF, and 5.46 ns at
the table's far corner. No logic stands between an SRAM output and its
register.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - typical case (ns)
     - table worst (ns)
   * - period
     - 7.0765
     - 7.0765
   * - setup uncertainty
     - -0.21
     - -0.21
   * - clock to output with 5% late derate (5.20 and 5.46)
     - -5.46
     - -5.73
   * - register setup, sg13g2_sdfrbpq_1 ``D`` (scan multiplexer included)
     - -0.35
     - -0.35
   * - clock OCV on the unshared branches, about 1 ns each
     - -0.10
     - -0.10
   * - left for the wire
     - 0.96
     - 0.68
   * - left for the wire with the 0.5 ns offset below
     - 1.46
     - 1.18

The read registers are placed against the macro's pin edge. The flow moves
each one in front of its output pin, just past the keep-out, before
legalization, because the output may drive only 64 fF.

SRAM inputs and hold
~~~~~~~~~~~~~~~~~~~~

The table gives the larger of the rise and fall constraints at the sharpest
slews (8 ps on clock and data). Both setup and hold grow with the clock slew
at the macro, hold by about 0.15 ns at a 190 ps clock slew. ``A_WEN`` and
``A_MEN`` reach a setup of 0.97 ns at the slowest data slew of the table.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - pin
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``A_ADDR``
     - -0.59
     - 0.85
     - -0.18
     - 0.34
   * - ``A_DIN``, ``A_BM``
     - -0.82
     - 1.05
     - -0.26
     - 0.41
   * - ``A_WEN``
     - 0.45
     - 0.38
     - 0.21
     - 0.18
   * - ``A_MEN``
     - 0.46
     - 0.38
     - 0.21
     - 0.18
   * - ``A_REN``
     - 0.13
     - 0.42
     - 0.08
     - 0.19

An SRAM input driven straight from a register gets the register's clock to
output (0.32 ns slow and 0.14 ns fast at about 10 fF) less 5%. Against a data
hold of 1.05 ns plus 0.05 ns uncertainty and 0.10 ns of clock OCV, it lacks
about 0.9 ns at the slow corner and 0.4 ns at the fast one. A partition has
about 310 timed SRAM inputs (address, data, three controls and the two mask halves
of each macro), which would need about 7,000 um2 of delay cells.

We schedule every SRAM clock pin earlier instead. The offset reduces the input
hold at both corners, and it widens the read path by the same amount. It costs
setup on the SRAM inputs, where there is room (a control input driven from a
register keeps about 5.4 ns with a 0.5 ns offset), and it costs nothing on the
output side, where the fast clock to output of 1.84 ns still leaves about
0.6 ns of hold. We do not delay a register's clock to widen an SRAM path,
because that offset would come back as fast-corner hold on the delay lines,
the scan chain and every other path that the register starts.

Scheduled clock offsets
~~~~~~~~~~~~~~~~~~~~~~~

Each offset is at most 1.2 ns and is left out of the skew targets. We
planned 1.0 ns for input hold and the read path together, and schedule
0.5 ns. The routed databases show what it buys. With the SRAM clock moved
back to the register mean in a what-if on the routed database, the read path
still keeps +0.92 to +1.06 ns of setup, but the SRAM input hold falls to
-0.11 to -0.18 ns at the fast corner and -0.15 to -0.35 ns at the slow one,
on every one of the 18 pins (runs p36 and t15). The offset therefore closes
the input hold of the write data, mask and address paths, which would
otherwise take delay cells on about 310 inputs a partition, and the read
path keeps its setup with room to spare.

Each SRAM clock pin is taken off the tree before the tree is built. Once it
is built, the pin is connected to the branch of its nearest register, at the
level whose arrival is closest to the register mean less 0.5 ns, always below
the SRAM's own bank clock gate. The offset table (generated from the routed
databases) gives every pin with its measured offset, the input hold path
that fails without it, and its routed setup and hold slack with and without
the offset.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - clock pin
     - pins
     - offset
     - path it closes
   * - ``A_CLK`` of coefficient banks 0 and 1 (``tone_partition``)
     - 2
     - 0.5 ns early
     - hold of the write data and mask from the updater and bank access
   * - ``A_CLK`` of error banks 0 and 1 (``tone_partition``)
     - 2
     - 0.5 ns early
     - hold of the write data from the error accumulator
   * - ``A_CLK`` of the tone table (``symbol_aligner``)
     - 1
     - 0.5 ns early
     - hold of the write data and address from the register bridge
   * - ``A_CLK`` of the loop-state macro (``symbol_aligner``)
     - 1
     - 0.5 ns early
     - hold of the write mask from the loop

Multipliers
~~~~~~~~~~~

A complex multiply takes three stages. The first forms each 16 x 16 product
as two 16 x 8 half products, the second adds the half products of each
component with the rounding constant, and the third shifts and saturates. The
phase takes two stages in the same way. We plan about 3 ns of logic a stage.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - period less setup uncertainty
     - 6.87
   * - clock to output, sg13g2_sdfrbpq_1 at about 20 fF
     - -0.44
   * - setup of ``D``
     - -0.35
   * - clock OCV
     - -0.10
   * - 5% late derate on 3 ns of logic
     - -0.15
   * - left for one stage
     - 5.83

A stage of 3 ns leaves about 2.8 ns for wire and sizing. The saturation stage
at c11 is short, which leaves its output the time to cross the partition.

Area
~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - um2
   * - scan flops, about 3,000 x 63.5
     - 190,500
   * - other logic
     - 110,000 to 140,000
   * - partition after synthesis with scan
     - 300,000 to 330,000
   * - placed, about 20% more for the tree, repair and hold
     - 360,000 to 400,000
   * - SRAMs, 4 x 784.48 x 118.78
     - 372,722
   * - core at 53%
     - 1.05 to 1.13 mm2

The first synthesis of the complete RTL (run p4) gave 3,323 flops, as
planned, but 422,536 um2 of logic with scan flops, about 30% above the
range in the table. The excess is combinational logic, and the outline was
sized from it (Floorplan).

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, so insertion
delay does not enter them. The top's own registers are balanced to the
partitions' internal latency from their timing views, and every port register
stays within 500 ps of the mean.

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 20 20

   * - block ports
     - clock
     - outside delay (ns)
     - left inside (ns)
     - edge
   * - ``tin<p>_*``
     - ``clk_core``
     - 3.2 input
     - 3.67
     - west
   * - ``tout<p>_*``
     - ``clk_core``
     - 3.5 output
     - 3.37
     - east
   * - ``sf_strobe``
     - ``clk_core``
     - 3.8 input
     - 3.07
     - north
   * - ``ring_*``
     - ``clk_ring``
     - 20 input and output
     - 29.79
     - north
   * - ``nco_*``
     - ``clk_afe``
     - 11.3 input and output
     - 16.79
     - south

Other ports, and every port in ``shift``, get 20% of their clock's period
outside. A partition's own budgets add 0.3 ns for the top's port buffer and
wire, so ``tin_*`` has an input delay of 3.5 ns and ``tout_*`` an output
delay of 3.8 ns. A chain or
position hop runs from register to register across a channel. Its receiving
side gets half the period and its driving side 40%, which leaves 10% for
uncertainty, the channel and the clock difference between neighbours.

Clock tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - target
     - limit
     - split
   * - insertion in a partition, from its clock pin
     - 2.7 ns
     -
   * - insertion from the block pin
     - 5.1 ns
     - at most 2.4 ns from the block pin to each partition's clock pin
   * - skew within a partition
     - 0.6 ns
     -
   * - skew across the block
     - 0.8 ns
     - partition clock pins matched within 0.2 ns, the top's registers
       within 0.3 ns of the partitions' mean register arrival

Skew figures leave out the scheduled offsets. The flow's tree builder builds
each partition's tree and the tree of the top band. At the top it first
placed its trunk buffers on straight lines across the partitions, and the
router took those wires round them, so that one trunk wire read 0.3 ns at
placement and 1.5 ns at global route (run t9). The trunk to the band's tree
and one branch to each partition's clock pin are therefore built by our own
script along the west strip and the channels, with an sg13g2_buf_16 every
600 um. The partitions are then
balanced against the top's registers:

* Where the farthest partition pin is later than the top's register mean
  less the partition's mean register latency, the top's registers are
  delayed by sg13g2_buf_16 cells at the start of their trunk.
* Every partition pin is then brought to that register mean less the
  partition's latency by sg13g2_buf_4 cells in front of the pin.

On run t15 the insertion from the block pin is 2.83 ns and the skew across
the block 0.52 ns. Inside each partition they are 1.56 to 1.63 ns and
0.24 ns.

The partition's mean register latency appears in the reports with three
values, because each is measured with a different driver and extraction:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - latency
     - source (run p36)
     - measured
   * - 1.481 ns
     - latency file beside the slow timing view
     - from the clock pin, on the flow's nominal extraction, with no driving
       cell on the pin
   * - 1.619 ns
     - our clock skew script
     - from the first load of the clock net, with the capacitance scaled by
       1.12 as sign-off does and the sg13g2_buf_2 driver that the
       constraints put on every input, which slows the clock edge at the pin
   * - 1.824 ns
     - sign-off's clock latency
     - from the clock port, so the delay of that sg13g2_buf_2 driver is
       included

The top's balance uses 1.481 ns. The top reads the partition through its
timing views, which are written without driving cells, so the balance and
the top's own timing rest on one figure. Our clock skew script, run on the
assembled block with every partition's parasitics, sees each partition's mean
at 1.50 to 1.58 ns from its pin (run t15), since the top's branch drives the
pin with a real edge and the capacitance is scaled as at sign-off. That
difference stays inside the block's skew.

Port budgets use none of these figures. Each constraint file counts its port
delays from the register nearest the mean arrival in the session that reads
it, so the driver and extraction of that session apply to both sides of
every port path.

Hold buffers
~~~~~~~~~~~~

Hold buffers must stay under 10% of cell area at each level, which the plan
put at 36,000 to 40,000 um2 in a partition. The SRAM offsets take the SRAM
inputs off the list (about 7,000 um2 otherwise) and the lockup latches take
the scan hops between segments. The remaining hold fixes are on
register-to-register paths with no logic between them, such as the delay
lines and the pipeline carry of line and tone. On runs p36 and t15 hold cells
take 0.52% of the partition's cell area (2,662 um2) and 0.91% of the top's
(1,617 um2).

IR drop
~~~~~~~

The static drop may be 3% a rail. A partition cell sees the top's drop from the
block's TopMetal2 pins to the partition's TopMetal1 pins plus the partition's
own drop, so the budget is split: 2.0% inside a partition and 1.0% in the
top's grid. Our IR script checks each level against its own share at the slow
corner, so the shares are 21.6 mV and 10.8 mV of 1.08 V, with the workload's
activity. On runs p36 and t15 the worst rail is 0.186% in a partition and
0.351% at the top. Sign-off's own IR check feeds every supply pin shape and
reports its drop as a share of 1.2 V, so its figures are lower and are not
the ones held to the split.

Latency
~~~~~~~

The limit is 13 cycles from the west input register to the east output
register, equal for every line and tone. We build L = 12 and the testbench
expects exactly 12 on every tone, with a spread of 0.

Special cases
-------------

Sequence breaks
   A break (a gap, a wrong line or tone, or ``tin_sym`` inside a symbol) sets
   the sticky ``seq_error`` bit. The symbol is still rotated, corrected and
   output, but no bank write of the accumulator or updater lands after
   edge x + 1, where x is the edge at which the input register captures the
   break, including writes of tones that entered before it. Sums and
   corrections written at edge x + 1 or earlier keep their new values. Tones
   0 to 15 of the next symbol take their quadrants from ``TT_WORD0``, so a
   truncated symbol cannot leave a stale table word behind.

Short gap (release 1.1)
   A start that the input register captures fewer than 16 cycles after
   the last tone of a good symbol sets ``seq_error`` and drops every bank
   write of that symbol that is not yet registered at that edge; writes
   already registered land one edge later. The new symbol is taken as after a
   long gap. The interface specification, section Short gap, gives for each
   gap from 0 to 15 which sums, clears and corrections land. A gap of 16 or
   more, and a start after a broken symbol, behave as in release 1.0.

Correction-update flag (release 1.3)
   ``STATUS.coef_updated`` is set at the edge at which a correction write of
   the updater lands (the write that ``coef_write`` marks, so a write that a
   short gap or a break drops sets nothing) and at every edge while init
   runs. A write of 1 to bit 2 clears it, and a set at the same edge wins.
   Software clears it, reads the corrections, and reads them again while it
   finds it set. The interface specification, section Correction-update
   flag, gives the edges. Release 1.3 is made on the metal masks alone from
   release 1.2's spare cells (integration notes, section Metal-only fixes).

Init
   After a core reset each partition writes every correction to 1.0 and every
   sum to zero in 256 cycles, all four banks at once. Until then it answers no
   chain access and drops tones, and it takes tones again from the first
   ``tin_sym`` after init. The tone table is not initialized, so the
   accumulator and updater enables reset to 0 until software has loaded it.

Chain bank accesses
   A ring access to a bank waits for the gap after a symbol, when no tone is
   in the pipeline and no bank write is pending. Register accesses are served
   at once, which the pilot loop relies on.

Fewer lines
   With ``LINES`` = 6 a symbol takes 24,576 cycles and the block carries 24
   lines. The bank schedule and the offsets are unchanged, and the outline is
   refit from the smaller area.

Verification
------------

The reference model is bit-accurate to the interface specification and has
unit checks of its own for the rotation table, the rounding of t and the
updater. The self-checking top-level testbench is written from the
specification by an engineer other than the RTL's author. It tests every
partition where it stands and compares every output tone, sum, correction,
pilot capture and NCO word with the model.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - run
     - what it does and checks
     - review cases
   * - workload
     - several symbols with sync symbols, LMS updates, one-LSB delay steps at
       tone 4095, the pilot loop and NCO words (``expect_nco``), against the
       model. Prints
       ``FIGURE latency_cycles`` (limit 13, expected 12),
       ``FIGURE latency_spread_cycles`` (limit 0) and
       ``FIGURE symbol_cycles`` (limit 35,328, expected 32,768 at
       ``LINES`` = 8), and gives the activity for power
     - R2, R11, R13, S5
   * - converge
     - corrections with known phase and gain errors, including c = -1 and
       c = j, on groups whose tones are all in one quadrant, each quadrant
       in turn. Every correction must converge
     - R1, S2
   * - window_sums
     - W of 1, 2 and 7, a sign change of the error inside a window, and a
       converged line with s alternating +100 and -100
     - R4, R10, S1
   * - chain
     - back-to-back bank writes and reads to every partition in mid-symbol,
       also in a sync symbol, each read back
     - R3, R14
   * - breaks
     - a gap in a sync symbol and a truncated symbol followed by a full one.
       Checks the sticky bit, untouched sums, unchanged corrections and the
       quadrants of tones 0 to 15
     - R9, S6
   * - resets_alone
     - each reset alone in mid-traffic, a core reset with a ring write
       pending, a ring reset during a chain access, and an access in the
       first cycle after each release
     - R6, R7, S3
   * - resets_min
     - every reset at 200 ns, alone and together, from a random start, in
       each cycle of a ring transfer and of an NCO transfer
     - R6, S4
   * - sync_init
     - a sync symbol during and right after init, lines and accumulator
       enabled right after reset
     - R7, R8

Sign-off covers the testbench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing in both modes at both corners, the electrical
rules, the layout, the grid and static IR drop, and DRC and LVS. Our own
scripts cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - script
     - checks
   * - scan shift simulation
     - a pattern shifted through every chain, on the netlist, in ``shift``
   * - four-state simulation
     - a short Icarus run after reset in which no control output is unknown
   * - flat timing
     - the assembled block with every partition's netlist and parasitics,
       both modes and corners
   * - clock targets
     - insertion and skew at each level and across the block, offsets left
       out, and each offset at most 1.2 ns
   * - utilization
     - 53% in each partition by the definition above
   * - channel widths
     - every channel at most 30 um
   * - hold-buffer area
     - under 10% of cell area at each level
   * - IR drop per level
     - 2.0% in a partition and 1.0% at the top
   * - floorplan check (CI)
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers on the placed design

The scripts run with ``make signoff`` once both levels are routed, each
with its own make target (``scan-shift``, ``flat-timing``, ``clock-skew``,
``offset-table``, ``hold-area``, ``ir-checks``, ``floorplan-final``). Each is
seen to fail on a planted fault in ``tests/faults/``: those that need only
the placed partition run in CI, and those that need the routed levels run
with ``make signoff``.

RTL freeze
----------

The RTL is frozen at commit ``88ac742``. The first full pass of both levels
through scan, clock trees, routing and sign-off called for no RTL change. From
here on an RTL change needs a reason from a report, a review or a failing
test, named in its commit message, and coverage runs in CI with the bench.
