Integration notes
=================

The symbol aligner (``symbol_aligner``) is handed to chip integration as one
hardened block, and the processor carries two copies of it, each aligning the
32 lines of one vectored group. A copy holds four hardened partitions
(``tone_partition``, ``u_part0`` in the north to ``u_part3`` in the south)
under a top band with the ring node, the register space, the chain master,
the pilot loop and the NCO output stage. It runs on three asynchronous clocks
and has no backpressure on its tone ports. What is seen at its ports is
specified in the interface specification, and this note gives what we expect
from the chip around it.

Unless a table says otherwise, the figures come from the partition's run p36
and the top's run t15, both at commit ``5e93f7f``. The partition passes
sign-off. The top ends in SIGNOFF OPEN, so the block is not signed off (see
Open items). Two changes follow those runs: scan chains 0 to 7 now pass
through the partitions before the top's flops, and ``scan_en`` is timed in
shift instead of being held. The scan figures below are therefore from p36
and t15 in the old order, and the next runs will replace them.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 20 28 12 24 16

   * - level
     - die (um)
     - area (mm2)
     - core inset
     - run
   * - ``symbol_aligner``
     - 1,799.04 x 3,628.80
     - 6.528
     - 4.80 um west and east, 3.78 um north and south
     - t15
   * - ``tone_partition``
     - 1,699.20 x 797.58
     - 1.355
     - as the block
     - p36

The block is 2.02 times as tall as it is wide. From south to north it holds a
30.24 um strip, the four partitions in R0 with a channel of 26.46 um above
each, and a top band of 302.40 um. Strips of 49.92 um along the west and east
edges carry the port buffers, the ``clk_core`` trunk (west) and the NCO and
scan routes (east). The floorplan notes, section Top, give the stack with
its coordinates. Two copies take 13.06 mm2 without the space between them.

Both copies have the same latency of 12 ``clk_core`` edges from the input
register to the output register (interface specification, section Latency).
Tones that enter both copies in the same cycle therefore leave them in the
same cycle, as long as both copies run on the same ``clk_core``.

Pins
----

Every signal pin is a 0.2 by 0.8 um shape at the die edge. The positions
below are those of run t15.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 10 30

   * - interface
     - ports
     - edge
     - layer
     - position (um)
   * - core clock
     - ``clk_core``
     - west
     - Metal3
     - y = 1,665.30, the channel between ``u_part1`` and ``u_part2``
   * - tone inputs
     - ``tin<p>_*``, 49 for each partition p
     - west
     - Metal3
     - 1.26 um pitch at the height of partition p's tone pins, each group
       60.48 um tall, from y = 2,871.54 (p = 0), 2,047.50 (1), 1,223.46 (2)
       and 399.42 (3)
   * - tone outputs
     - ``tout<p>_*``, 48 for each partition p
     - east
     - Metal3
     - at the heights of the upper 48 tone inputs of the same partition
   * - ring, strobe, slow clocks, resets, test
     - ``ring_id``, ``ring_in_*``, ``ring_out_*``, ``clk_ring``,
       ``rst_ring_n``, ``clk_afe``, ``rst_afe_n``, ``rst_core_n``,
       ``sf_strobe``, ``test_mode``, ``scan_en``
     - north
     - Metal2
     - one row at a 1.92 um pitch, in this order, from x = 751.68
   * - scan
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - north
     - Metal2
     - in the same row after ``scan_en``. In t15 ``scan_out[7:0]`` were on
       the south edge at x = 867.36 to 870.72, and the row ended at
       x = 1,045.44
   * - NCO
     - ``nco_valid``, ``nco_ready``, ``nco_word[23:0]``
     - south
     - Metal2
     - 1.92 um pitch from x = 1,709.28 to 1,757.28

With ``scan_out[7:0]`` moved north, the north row grows from 154 to 162 pins
at the same pitch and stays centred on the edge, so its pins move by about
7.7 um. The new positions will be taken from the next routed run.

``ring_id`` is a strap, and the two copies need different values, because a
node takes the requests whose ``dst`` equals its ``ring_id``.

The block routes signals on Metal1 to Metal5 and on TopMetal1 over its
channels, and the partitions' TopMetal1 straps and the top's TopMetal2 straps
cover the whole die. We plan no chip wiring over the block, and none has been
checked.

Power
-----

The supply pins are the top's horizontal TopMetal2 straps, which run the full
width of the die. A macro grid joins them to each partition's TopMetal1
straps with vias, and the partitions reach their SRAMs through Metal5.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - net
     - straps
     - width (um)
     - pitch (um)
     - centres (um)
   * - ``VDD``
     - 75
     - 6
     - 48
     - y = 27.78 + 48 k
   * - ``VSS``
     - 76
     - 6
     - 48
     - y = 15.78 + 48 k

TopMetal2 is the kit's top metal, so nothing can reach the straps from
above. We expect the chip's grid to meet every strap at both of its ends, on
the west and east edges, which is how the project's IR script feeds the top.

The static drop may be 3% a rail, counted from the block's TopMetal2 pins
down to a cell. It is shared out between the levels, because their drops
add (specification, section IR drop). The drop of the chip's grid up to the
block's pins is outside this budget.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - level
     - share
     - project's IR script, workload, 1.08 V
     - sign-off, every pin shape an ideal supply
   * - partition
     - 2.0%
     - VDD 0.186%, VSS 0.164% (p36)
     - 0.054% (p36)
   * - top
     - 1.0%
     - VDD 0.351%, VSS 0.207% (t15, partitions at 42.5 mW each)
     - 0.052% (t15)

The project's IR script feeds the partition where the top's TopMetal2
straps cross its TopMetal1 pins and at the ends of those pins. Feeding the
top at its strap ends alone is the harder case of the two columns.

The workload draws 227.9 mW a copy at the typical corner (t15 sign-off,
each partition counted with the 53.0 mW of its own run p36). The activity
comes from a simulation without cell delays, so glitch power is not included.

Clocks
------

The three clocks are asynchronous to each other. Every crossing inside the
block is a handshake through two-flop synchronizers, so the chip needs no
phase relation between them in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 34 30

   * - clock
     - func period (ns)
     - shift period (ns)
     - mean register arrival from the pin, slow, typical, fast (ns)
     - insertion from the pin, slow
   * - ``clk_core``
     - 7.0765
     - 50
     - 2.552, 1.636, 1.133
     - 2.313 to 2.829 ns over all 14,464 flip-flops, partitions included,
       skew 0.52 ns
   * - ``clk_ring``
     - 50
     - 50
     - 0.523, 0.332, 0.222
     - not measured
   * - ``clk_afe``
     - 28.300
     - 50
     - 0.761, 0.475, 0.314
     - not measured

The mean arrivals are those of sign-off on t15, over the top's registers
(the partitions are macros there), with the ``sg13g2_buf_2`` driver that the
constraints put on every input. The insertion range of ``clk_core`` is from
the project's clock skew script on t15, against limits of 5.1 ns and 0.8 ns.
Inside each partition the insertion is 1.56 to 1.63 ns and the skew 0.24 ns.
The top balances its registers to the partitions' mean register latency of
1.481 ns from the partition's clock pin (p36), which is measured on the
routed partition without a driving cell and written beside its slow timing
view.

Port budgets count from the mean register arrival, so the insertion delay is
not part of them. For the chip, the ``clk_core`` pin of each copy is a clock
sink with about 2.55 ns of insertion at the slow corner, and the chip's tree
should be balanced to that. The ``clk_afe`` period is that of 35.328 MHz plus
200 ppm, rounded down. Setup uncertainty is 0.21 ns and hold uncertainty
0.05 ns in both modes, with 5% OCV on cells and nets.

In shift the three clocks are defined with the same 50 ns waveform, and the
scan shift simulation drives all three from one clock. The tester must
therefore run them in phase at 20 MHz.

Port budgets
------------

Each figure is the delay outside the block, counted from the mean register
arrival of the port's clock. Every minimum is 0 ns. Every input, the clocks
included, is driven by ``sg13g2_buf_2``. Outputs carry 10 fF, or 20 fF on
``tout*``, ``nco_valid`` and ``nco_word``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - ports
     - clock
     - ``func`` max (ns)
     - ``shift`` max (ns)
     - note
   * - ``tin<p>_*``
     - ``clk_core``
     - 3.2 input
     - 10.0
     - the FFT abuts the west edge
   * - ``tout<p>_*``
     - ``clk_core``
     - 3.5 output
     - 10.0
     - the canceller is across a channel
   * - ``sf_strobe``
     - ``clk_core``
     - 3.8 input
     - 10.0
     -
   * - ``ring_id``, ``ring_in_*``
     - ``clk_ring``
     - 20.0 input
     - 10.0
     -
   * - ``ring_out_*``
     - ``clk_ring``
     - 20.0 output
     - 10.0
     -
   * - ``nco_ready``
     - ``clk_afe``
     - 11.3 input
     - 10.0
     -
   * - ``nco_valid``, ``nco_word``
     - ``clk_afe``
     - 11.3 output
     - 10.0
     -
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 1.415 (20%)
     - 10.0
     - timed in ``func`` too, because the scan pins have unconditional checks
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ring``
     - 10.0 (20%)
     - 10.0
     -
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_afe``
     - 5.66 (20%)
     - 10.0
     -
   * - ``scan_en``
     - ``clk_core``
     - held at 0
     - 10.0 input
     - p36 and t15 still held it at 1 in ``shift``
   * - ``test_mode``
     -
     - held at 0
     - held at 1
     - static
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_afe_n``
     -
     - bound of 7.0765
     - bound of 50
     - ``set_max_delay`` to the synchronizers (``func``) or to every flop
       of the domain (``shift``), hold and removal not checked

The ``func`` figures are the requirement's for the tone, strobe, ring and NCO
ports, and a fifth of the period for the others. In ``shift`` every port gets
a fifth of 50 ns. A partition's own budgets add 0.3 ns for the top's port
buffer and wire (timing constraints note, section Partition budgets).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its domain. The resets may be asserted and released in any
order, and they may overlap (interface specification, section Resets). The
minimum length of 200 ns is four ``clk_ring`` periods, the slowest clock in
either mode. It is derived with every clock running (specification, section
Resets), so the clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 30 46 10

   * - reset
     - clears
     - seen at the ports when it is asserted alone
     - minimum
   * - ``rst_core_n``
     - all ``clk_core`` logic, then init runs for 256 cycles in the
       partitions and 64 at the top
     - ``tout_valid`` is low. Tones are dropped until init is done and then
       until the first ``tin_sym``. The ring node answers the access in
       progress, and every request during the reset, with status error. An
       NCO word already offered stays on ``nco_word`` until it is taken.
       Every register returns to its reset value, so software must enable
       the loop, the NCO and the accumulator again
     - 200 ns
   * - ``rst_ring_n``
     - the ring node and its end of the handshake
     - the node forwards and takes nothing, and frames in it are lost. A
       chain access already sent completes and its answer is discarded, and
       a new ring request is taken only after that. Tones and NCO words carry
       on
     - 200 ns
   * - ``rst_afe_n``
     - the NCO output stage
     - ``nco_valid`` falls. A word not yet loaded is dropped, and the next
       symbol's word carries the accumulated offset. Tones and the ring carry
       on
     - 200 ns

No port accepts a transfer while the logic behind it is in reset. The
testbench notes record that a ring request sent in the first four
``clk_ring`` cycles after a ring reset may be lost, and the bench's ring peer
sends it again. The interface specification does not state this yet, so the
chip's ring software should wait four ``clk_ring`` cycles after releasing
``rst_ring_n`` before it sends requests to the block.

While ``rst_ring_n`` is low the node forwards nothing, so the ring is broken
for the other nodes too.

Scan and test
-------------

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``), and the flow
stitches ten chains after placement. Chains 0 to 7 now take this order:

#. ``scan_in[i]`` on the north edge, straight into ``u_part0``'s
   ``scan_in[i]``, as the RTL connects it
#. the segments of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``,
   each entering at the partition's north edge, ending on a lockup latch and
   leaving at its south edge
#. the return hop from ``u_part3``, along the south strip and up the east
   strip into the top band, buffered every 600 um and timed in ``shift``
#. the i-th column of the top's ``clk_core`` flops, from south to north
#. a lockup latch, then ``scan_out[i]`` on the north edge beside
   ``scan_in``

Chains 8 (``clk_ring``) and 9 (``clk_afe``) hold only top flops, start and end
on the north edge and have no lockup latch. A lockup latch is
``sg13g2_dllrq_1``, transparent while its clock is low, with its reset tied
inactive. Each chain 0 to 7 has five of them.

The lengths below are from the stitched netlists of p36 and t15, in the old
order (top flops first). The new order keeps the same split into
columns, so we expect about the same figures. The latches add no shift cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - chain
     - clock
     - partition segment (flops, each of four)
     - top segment (flops)
     - whole chain (flops)
   * - 0, 1, 6
     - ``clk_core``
     - 415
     - 145
     - 1,805
   * - 2
     - ``clk_core``
     - 416
     - 146
     - 1,810
   * - 3
     - ``clk_core``
     - 416
     - 145
     - 1,809
   * - 4
     - ``clk_core``
     - 415
     - 146
     - 1,806
   * - 5, 7
     - ``clk_core``
     - 416
     - 148
     - 1,812
   * - 8
     - ``clk_ring``
     -
     - 164
     - 164
   * - 9
     - ``clk_afe``
     -
     - 32
     - 32

A full load of the longest chain takes 1,812 shift cycles, about 91 us at
20 MHz. The scan shift simulation passed on every chain of p36 and t15 in the
old order.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - port
     - functional
     - scan
     - what it does
   * - ``test_mode``
     - 0
     - 1, static
     - bypasses the reset synchronizers (a ``sg13g2_mux2_1`` in each), so
       each reset pin acts on its flops directly. The resets must be held
       high while the chains shift
   * - ``scan_en``
     - 0
     - 1 in shift, 0 in capture, timed
     - selects the scan input of every flop, and is the test enable of the
       bank clock gates (``sg13g2_slgcp_1``), which stay open while it is 1

In the shift simulation the scan inputs change on the falling edge, and
``scan_out`` is read just before the rising edge. ``scan_out[i]`` of chains
0 to 7 comes from a latch that opens on the falling edge. The shift
constraints, with ``scan_en`` free, also time capture at 20 MHz. There is no
at-speed capture mode, no ATPG has been run and no fault coverage measured.

The block has 18 SRAM macros and no memory BIST at its ports. Each wrapper
ties the macro's BIST port inactive and ``A_DLY`` high:

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - macro
     - use
     - tied pins
   * - RM_IHPSG13_1P_256x64_c2_bm_bist, 16
     - coefficient and error banks, four in each partition
     - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR[7:0]``, ``A_BIST_DIN[63:0]`` and
       ``A_BIST_BM[63:0]`` at 0 (141 pins), ``A_DLY`` at 1
   * - RM_IHPSG13_1P_256x32_c2_bm_bist, 1
     - tone table
     - the same with ``A_BIST_DIN`` and ``A_BIST_BM`` of 32 bits (77 pins),
       ``A_DLY`` at 1
   * - RM_IHPSG13_1P_64x64_c2_bm_bist, 1
     - loop state
     - the same with ``A_BIST_ADDR[5:0]`` (139 pins), ``A_DLY`` at 1

The macros are outside the chains. Their outputs feed scanned read registers,
but no scan flop captures their inputs. They can be tested only over the
ring, the banks as the ``C`` and ``ESUM`` entries of each partition and the
tone table and loop state at their ring addresses (interface specification,
section Register space). Their enables come from functional logic that the
chains load with arbitrary values, and their clocks run in shift, so their
contents may change during a scan session. After scan test, ``rst_core_n``
must be asserted, which rewrites the banks and clears the loop state, and
software must load the tone table again.

Scheduled SRAM clock offsets
----------------------------

Every SRAM clock pin is scheduled early, inside the block, to widen its read
path and reduce the hold needed at its inputs. The offset table (SRAM clock
offsets) lists all 18 pins with their offsets and slacks. In t15 they are
0.421 to 0.437 ns early in the partitions and 0.486 and 0.491 ns at the top,
against a limit of 1.2 ns, and they are left out of the skew figures above.
The chip needs to do nothing for them.

What was not checked
--------------------

* Crosstalk and noise. Timing is static with extracted parasitics and no
  coupling analysis.
* Electromigration, on signal, clock and supply wires.
* Dynamic IR drop. Only the static drop is computed.
* Metal density. Neither GDS of p36 and t15 contains metal fill (no shapes
  on the kit's fill datatype), and sign-off ran DRC without density.
* Antennas at the partitions' inputs, seen from the top, because the
  partition's abstract has no gate areas.
* Extraction corners. The kit's extraction rules are nominal, and sign-off
  takes max and min RC as their capacitance times 1.12 and 0.88.
* Corners beyond slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
  (1.32 V, -40 C). The fast SRAM views are characterized at -55 C.
* Shift mode with ``scan_en`` timed, and the new chain order, at either level.
* The crossings beyond their structure. Gray coding, pulse widths and the
  stability of held data are left to the testbench, and sign-off did not
  search the crossings in ``shift``.
* Removal from the reset pins. They have no port budget, only the
  ``set_max_delay`` bound.
* The inside of the kit's SRAM macros, which DRC and LVS take as black boxes.
* Glitch power, and power at any corner but typical.
* Routing of the chip over the block, and the two copies placed together.

Open items
----------

* The block is not signed off. The top's equivalence checks (``equiv`` and
  ``rtl``) are open on ``u_part0/scan_in[7:0]``, which the old chain order
  drove from the top's lockup latches. In the new order the block's
  ``scan_in`` drives them as in the RTL, and the next top run will show
  whether both checks close.
* The new chain order and the timed ``scan_en`` have not been through
  layout or sign-off yet, so the scan pin positions, chain lengths
  and shift figures above are from p36 and t15 in the old order.
* The block's hand-off views (LEF abstract, Liberty, netlist, SPEF and a
  stand-alone SDC) have not been written from t15. The committed SDCs take
  their reference from a script of the sign-off installation, so they are
  not usable outside it.
* The partition is 38% above its cell estimate, and ``LINES`` stays at 8.
* Six partition mutants survive the p36 sign-off. The testbench notes argue
  that none of them changes behaviour at the block's ports.
* The partition's lockup latches are listed as open because they are not
  balanced into the tree. On p36 the clock skew script shows them at 1.66 ns
  against a flop mean of 1.62 ns, and the flow is changing how they are
  clocked.
* The documents do not say whether the two copies steer one sample-clock
  synthesizer or one each. Each NCO word is an absolute offset that replaces
  the previous one, so the words of two copies would overwrite each other at
  a shared NCO input.
