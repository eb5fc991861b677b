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

Unless a table says otherwise, the figures come from the release run at
commit ``ff48a6e`` (release 1.0, recorded in the run record of release 1.0).
It built both levels from a fresh checkout to GDS, ECOs included, ran
``make signoff`` (the sign-off command on each level and the project's own
checks), ``signoff run --release`` on each level, and ``make handoff`` with
its read-back. Both levels end in SIGNOFF PASS, with and without
``--release``, and every own check passes. A clean build at ``1c12ada``,
which differs only in the run table, gave the same figures.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, ECO 1, made on the
routed release layout. It is signed off at both levels: the clean run at
commit ``234ab83`` (the ECO's run record) ended in SIGNOFF PASS for both ECO
configurations, and every own check passed on the ECO'd block. For chip
integration it changes this:

* Behaviour. A start that the input register captures fewer than 16 cycles
  (idle, or carrying tones outside a symbol) after the last tone of a good
  symbol sets ``STATUS.seq_error`` and drops every bank write of that symbol
  that is not yet registered; the writes already registered land one edge
  later. Every output stays defined for every gap from 0 to 15, ``tout_valid``
  follows the accepted tones 12 edges later as before, and a gap of 16 or
  more, or a start after a broken symbol, behaves as in release 1.0. The
  interface specification, section Short gap, gives for each gap which sums,
  clears and corrections land. Software that polls ``seq_error`` sees it set
  on such a gap.
* Layout. The top's layout, pins, outline, supplies and clock tree are as
  released, and so are the partition's pins, outline, placement of every
  release cell and clock tree. The partition gained two cells (a NAND3 and
  an AND2) and lost none, and 23 of its nets were routed again; its GDS and
  the top's merged GDS are new.
* Timing. The partition's views are new. Its setup and hold slack and the
  top's moved by under 1 ps (top setup +0.286 ns, hold +0.103 ns).
* Power. The workload power is 228.14 mW at the top, against 228.07 mW.
* Hand-off. ``make handoff`` writes release 1.1's views to
  ``build/handoff/release_1_1``, with the same files and a manifest of their
  own, beside release 1.0's.

Release 1.2
-----------

Release 1.2 is the tape-out base. It is release 1.1 with a field of spare
cells at both levels, placed by a scripted stage in the routed release 1.1
layouts, so that a logic fault found after tape-out can be fixed on metal
alone (section Metal-only fixes). It changes no RTL, constraint or release
cell. The figures of this section come from the run at commit
``0add466``, a clean ``make signoff`` that ended in SIGNOFF PASS for both
release 1.2 configurations, with the top band's spare distance open
(release notes). For chip integration it
changes this:

* Behaviour. None. Every spare input is tied low, so every spare output is
  constant, and each spare flip-flop is held in reset with its clock pin
  tied. The block behaves at its ports exactly as release 1.1.
* Layout. The pins, outline, supplies and clock tree of both levels are
  release 1.1's, and so is the placement of every release cell. The
  partition gained 385 spare cells in
  32 full islands, and the top
  221 in 10 full and
  16 reduced islands, all in sites that filler cells
  held. Sign-off counts 157 nets rerouted in the
  partition and 62 at the top. The floorplan notes,
  section Spare cells, give the field.
* Timing. The views of both levels are new. Setup and hold slack are
  +0.0506 ns (setup, slow) and +0.0585 ns (hold, fast) in the partition and
  +0.289 ns and +0.103 ns at the top.
* Power. The spares draw leakage only. The workload power is
  228.14 mW, as in release 1.1 (228.14 mW), and 53.06 mW in the partition at the top.
* Hand-off. ``make handoff`` writes release 1.2's views to
  ``build/handoff/release_1_2`` beside those of releases 1.0 and 1.1, with
  a manifest of their own and a spare list for each level
  (``LEVEL_spares.csv``). The list gives each spare's instance, cell,
  island and location and its island's free loads, and the hand-off checks
  it both ways against the level's netlist and against the cells, centres
  and nets of the routed database. ``make handoff-check`` reads the list
  back with the views.

Release 1.3
-----------

Release 1.3 is release 1.2 with one fix made on the metal masks alone: each
partition's ``STATUS`` gains bit 2, ``coef_updated`` (interface
specification, section Correction-update flag). The fix is wired from spare
cells of release 1.2 by a scripted stage on the routed partition
(``make metal``), and no cell, fill included, is added, removed, resized or
moved. The figures of this section come from the clean ``make signoff`` at
commit ``e77ca89``, which ended SIGNOFF OPEN for both release 1.3
configurations on one listed goal (release notes), and equal those of run m5 of the
development build (run record of release 1.3). For chip integration it
changes this:

* Behaviour. ``STATUS`` bit 2 of every partition, set while init runs and
  by every correction write of the updater, cleared by writing 1. Nothing
  else at the ports, in the register map or in the latency changes.
* Layout. The partition's Metal1 to Metal5 and their vias change around two
  spare islands, p16 (at 1,124 um, 465 um in the partition) and p31 (the
  north pin gap). The top's own layout and netlist are release 1.2's, and
  its GDS is merged again with the new partition.
* Scan. Chain 5 of each partition is one flip-flop longer (417), so chain 5
  of the block is four longer. ``scan_chains.txt`` of both levels says so.
* Timing. The partition's worst slack is unchanged at +0.051 ns (setup,
  slow) and +0.059 ns (hold, fast). The section Metal-only fixes gives the
  paths of the fix.
* Hand-off. ``make handoff`` writes release 1.3's views to
  ``build/handoff/release_1_3``. The spare list of each level gains a
  ``used`` column, taken from the netlist's connections and held to the
  fix's record, so the next fix starts from the spares that are still free.

For release 1.2 parts (and releases 1.0 and 1.1), which read bit 2 as 0,
software detects a read of many corrections that straddled an update by
reading the top's ``SYNCS`` before and after the entry reads, and repeats the
reads when it has changed. This retries on every sync symbol, whether or not
it updated anything.

Release 2.0
-----------

Release 2.0 is a new base layout of the partition that draws less power at
release 1.3's function. The partition is synthesised and laid out again from
release 1.0's RTL with three patches: those of releases 1.1 and 1.3, and one
that reads each line's correction once a group and puts clock gates on
register groups that load rarely (interface specification, section Release
2.0: held corrections and clock gates). Release 1.3's fix is now ordinary
logic, so the partition's spare field is whole again. The block outline
stays, so the top keeps release 1.3's layout, netlist and spare field, and
only its GDS is merged again with the new partition. For chip integration it
changes this:

* Behaviour. None at any port or register. The register map, the latency,
  the reset values and lengths and ``STATUS.coef_updated`` are those of
  release 1.3, whose testbenches pass unchanged on release 2.0. One
  statement of the interface specification changes. A tone accepted outside
  a symbol (valid without ``tin_sym`` after a good symbol has ended) in the
  13 cycles after the last tone of an updating sync symbol (the last of a
  window, with ``lms_en`` at 1) no longer has a defined value, because its
  correction can come from an earlier bank read than in release 1.3. Such a
  tone is a break, and a stream of whole symbols never carries one.
* Outline and pins. The outline, every pin and its position, the pin order
  and the supplies are release 1.3's at both levels. The partition's mean
  register latency is held within 0.05 ns of the figure that the top's
  partition clock pins are balanced to (section Clocks), so the top's clock
  tree stays as it is.
* Layout. Every layer of the partition is new, and the block needs a new
  mask set. Nothing of release 2.0 is a metal-only change of release 1.2.
  The top's own layout is unchanged.
* Timing. The partition's timing views and parasitics are new, and the top
  is timed with them. The scheduled SRAM clock offsets were derived again
  from the new clock tree. The partition's flow also clocks the tone input
  register (``u_delay_regs.delay_c0``) one buffer late and hangs its gated
  register groups from taps of their own, and both kinds stand with the
  SRAM pins in the offset table of release 2.0 (Scheduled clock offsets of
  release 2.0). They lie inside the partition, and its timing views include
  them.
* Scan. Each partition has 258 more flip-flops (the held corrections and two
  pipeline bits), spread over its segments of chains 0 to 7, so each
  segment is about 32 flip-flops longer and each of these chains about 130
  at the block. ``scan_chains.txt`` of both levels gives the lengths. The
  new clock gates take ``scan_en`` as their test enable, as the bank gates
  do, so every gate is open while the chains shift. Chains 8 and 9 are
  unchanged.
* Spare cells. The partition's 32 full islands keep release 1.2's mix, names
  and grid, but they were placed and tied before global placement instead of
  in filler sites after routing. At the clock tree, the reset and
  ``scan_en`` nets were buffered so that a net of each with a free load lies
  within 100 um of every island, where release 1.2 recorded free loads up to
  about 1 mm away. Those buffers (``spare_load_*``) drive functional loads,
  are not spares, and are kept from the resizer, so the loads stay where
  they were made. The spare list gives each island's free loads and
  distances as built. No spare is used at either level, and the top's field
  is release 1.3's.
* Power. Sign-off holds the partition's workload power to at most
  47.7 mW, 10% below release 1.3, and the block's to at most 207.0 mW, both
  at the typical corner. Release 2.0 draws 38.70 mW a partition and
  170.71 mW a block (release 1.3: 53.07 and 228.19 mW). Most of the saving
  is in the clock: the gated register groups and a tree of fewer and
  smaller buffers, beside the correction bank read once a group. The table
  below gives the partition by kind.
* Hand-off. ``make handoff`` writes release 2.0's views to
  ``build/handoff/release_2_0`` (``make handoff-power``, read back by
  ``make handoff-power-check``), with the same views as the other releases,
  a spare list for each level with a ``used`` column that is 0 for every
  spare, and the release's offset table (``offset_table.rst``). The
  read-back holds the rows of its SRAM tables to the SRAM clock pins of the
  handed-off netlists.

The release 1.3 column is the partition's sign-off on the block bench's
``workload`` run at the typical corner (run record of release 2.0's power
split). The release 2.0 column is the partition's sign-off in the clean run
of ``f76ec16``.

.. list-table:: Power before and after, one partition (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - kind
     - release 1.3
     - release 2.0
   * - total
     - 53.07
     - 38.70
   * - clock tree and clock gates
     - 20.79
     - 11.09
   * - sequential (flip-flops and latches)
     - 20.84
     - 17.28
   * - combinational
     - 7.67
     - 7.87
   * - SRAM macros
     - 3.77
     - 2.46

Release 2.1
-----------

Release 2.1 is release 2.0 with a functional ECO of the top, on its routed
database. The partition is release 2.0's. For chip integration it changes
this:

* Behaviour at the ring. A broadcast write (0x8000 to 0x8FFF), a write of
  ``WINDOW`` and a write of table word 0 are answered only when every
  partition has taken the broadcast that they cause (interface
  specification, section Register space). A broadcast bank write sent in a
  symbol is therefore answered in the gap after it, and any of them during
  init after init, where release 2.0 answered at once and lost all but the
  last of the writes that a partition held. Meanwhile the ring answers busy
  to other requests, so software that sends several broadcast bank writes
  in a symbol retries on busy, as for partition bank accesses. A ring reset
  lets such a write finish in every partition, unanswered.
* ``LINES``. The block's ``LINES`` now reaches the partitions. At the
  default of 8 nothing changes. A block built with 6 takes six-line
  symbols and unmaps lines 6 and 7, which release 2.0 did not.
* Outline, pins, clock tree and the partition's layout are release 2.0's.
  The top's base layers change where the ECO's cells stand, so release 2.1
  needs a new mask set of the top band's base layers and metal; it is not a
  metal-only change of release 2.0.
* ``ID`` reads the same as in release 2.0, so software cannot tell the two
  releases apart from the ring.

Release 2.2
-----------

Release 2.2 is release 2.1 with an antenna diode beside the tone table's
``A_ADDR[5]`` pin in the top band, whose net broke the kit's antenna rule
inside the SRAM. Behaviour, ports, pins, outline, timing views, clock tree
and the partition are release 2.1's. Release 2.1's own flow now places the
same diode, so releases 2.1 and 2.2 hand off one top. Against release 2.1
as first built, the top band's base layers and Metal1 to Metal5 change at
the diode and on the nets that the router patched, so it needs their masks
again. ``ID`` reads as in releases 2.0 and 2.1.

The deck that found the net is the kit's antenna deck with a diode counted
only from the layer that joins it (run record Antennas across levels); the
deck as shipped passes the net. Run that way on the assembled chip, it
reports the partition's net into ``A_DIN[0]`` of coefficient bank 0 at
201.1 in each copy, over 200 and within the 220 that the sign-off tool's
notes on closing allow under it.

Release 1.0's partition, and so each partition of releases 1.0 to 1.3,
has two antenna diodes below error bank 0, beside its ``A_ADDR[5]`` and
``A_ADDR[4]`` pins, whose nets broke the same rule inside the SRAM. The
partition's pins, abstract and outline are unchanged; against the partition
as first built, its base layers change at the diodes and its metal along
the two nets. Its timing views
differ from the views without the diodes by up to 0.5 ps on some arcs, and
the views handed off are the final ones; the top was laid out against the
views without the diodes and is signed off with the final ones.

Unless a table says otherwise, the figures below are release 1.0's.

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
     - ``ff48a6e``
   * - ``tone_partition``
     - 1,699.20 x 797.58
     - 1.355
     - as the block
     - ``ff48a6e``

The block is 2.02 times as tall as it is wide. From south to north it holds a
30.24 um strip, the four partitions in R0 with a channel of 26.46 um above
each, and a top band of 302.40 um. Strips of 49.92 um along the west and east
edges carry the port buffers, the ``clk_core`` trunk and the partitions'
clock branches (west), and the NCO route, the scan return hop and the
``scan_en`` branches (east). The floorplan notes, section Top, give the stack
with its coordinates. Two copies take 13.06 mm2 without the space between
them.

Both copies have the same latency of 12 ``clk_core`` edges from the input
register to the output register (interface specification, section Latency).
Tones that enter both copies in the same cycle therefore leave them in the
same cycle, as long as both copies run on the same ``clk_core``.

Pins
----

Every signal pin is a 0.2 by 0.8 um shape at the die edge. The positions
below are the pin centres in the top's ``6_final.def`` of the clean build.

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
     - one row at a 1.92 um pitch, in this order, from x = 744.00
   * - scan
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - north
     - Metal2
     - in the same row after ``scan_en``, ``scan_in[0]`` to ``scan_in[9]``
       from x = 1,016.64, then ``scan_out[0]`` to ``scan_out[9]`` from
       x = 1,035.84 to 1,053.12
   * - NCO
     - ``nco_valid``, ``nco_ready``, ``nco_word[23:0]``
     - south
     - Metal2
     - 1.92 um pitch from x = 1,709.28 to 1,757.28

The north row holds 162 pins and is centred on the edge.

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
straps with vias, and the partitions reach their SRAMs through Metal5. The
straps below are those of the top's ``6_final.def``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 48

   * - net
     - straps
     - width (um)
     - pitch (um)
     - centres (um)
   * - ``VDD``
     - 76
     - 6
     - 48
     - y = 27.78 + 48 k, and 2497.78
   * - ``VSS``
     - 78
     - 6
     - 48
     - y = 15.78 + 48 k, and 1670.78 and 2486.78

Three straps are off the pattern. Where a channel between partitions holds
no strap of a net of the pattern, the top's grid puts a strap of that net
there, 5.0 um or more from every other strap, since the kit's recommended
rule TM2.bR asks for 5.0 um beside a line wider than 5 um: VSS centred at
y 1670.78 um between ``u_part2`` and ``u_part1``, and VSS at 2486.78 um and
VDD at 2497.78 um between ``u_part1`` and ``u_part0``. Every strap runs
the full width of the die, x 0 to 1799.04 um.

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
     - VDD 0.185%, VSS 0.160%
     - 0.053% (0.641 mV)
   * - top
     - 1.0%
     - VDD 0.193%, VSS 0.279% (partitions at 42.52 mW each)
     - 0.061% (0.728 mV)

The project's IR script feeds the partition where the top's TopMetal2
straps cross its TopMetal1 pins and at the ends of those pins, and the top at
its strap ends alone, which is the harder case of the two columns. It draws
each partition at the power of the partition's own analysis at the slow
corner. Sign-off reports its drop as a share of 1.2 V.

The workload draws 228.1 mW a copy at the typical corner (top sign-off, each
partition counted with the 53.04 mW of its own sign-off). The activity comes
from a simulation without cell delays, so glitch power is not included.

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
     - 2.536, 1.627, 1.128
     - 2.372 to 2.806 ns over all 14,464 flip-flops, partitions included,
       skew 0.434 ns
   * - ``clk_ring``
     - 50
     - 50
     - 0.515, 0.326, 0.219
     - not measured
   * - ``clk_afe``
     - 28.300
     - 50
     - 0.715, 0.447, 0.296
     - not measured

The mean arrivals are those of the top's sign-off, over the top's registers
(the partitions are macros there), with the ``sg13g2_buf_2`` driver that the
constraints put on every input. The insertion range of ``clk_core`` is from
the project's clock skew script, against limits of 5.1 ns and 0.8 ns. Inside
each partition the latest flip-flop is 1.56 to 1.61 ns from the partition's
clock pin, and the skew is 0.23 ns.

The top balances its registers to the partitions' mean register latency of
1.485 ns from the partition's clock pin, which is measured on the routed
partition without a driving cell and written beside its slow timing view.
The top's ECO then times the four partition clock pins on the routed
parasitics, with the capacitance scaled as at sign-off, and puts an
``sg13g2_buf_16`` in front of any pin that is more than half a buffer ahead
of their mean. In the clean build it buffered ``u_part0``, whose pin arrived
at 1.096 ns against a mean of 1.198 ns.

Port budgets count from the mean register arrival, so the insertion delay is
not part of them. For the chip, the ``clk_core`` pin of each copy is a clock
sink with about 2.54 ns of insertion at the slow corner, and the chip's tree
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
     - timed at every scan flip-flop of the three clocks and at every bank
       clock gate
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
buffer and wire (timing constraints note, section Partition budgets). Flat
timing of the clean build leaves +0.057 ns on the worst tone input path
(``tin1_valid`` into ``u_part1``), and +0.103 to +0.247 ns on the other three
partitions' tone inputs.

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
       progress with status error, and every request until the release has
       passed the core's synchronizer and then the node's. An NCO word
       already offered stays on ``nco_word`` until it is taken. Every
       register returns to its reset value, so software must enable the
       loop, the NCO and the accumulator again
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

No port accepts a transfer while the logic behind it is in reset. After a
ring reset the node needs four more ``clk_ring`` cycles once its
synchronizer has taken the release. In the first two it loses any frame, and
in the next two it answers a request for itself with status error. The chip's
ring software must therefore send no request that reaches the block before
the fifth ``clk_ring`` edge after the release, or resend a request that gets
no answer or an error answer (interface specification, section Ring access
after a ring reset).

While ``rst_ring_n`` is low the node forwards nothing, so the ring is broken
for the other nodes too.

Scan and test
-------------

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``), and the flow
stitches ten chains after global placement. Chains 0 to 7 take this order:

#. ``scan_in[i]`` on the north edge, through the top's port buffer into
   ``u_part0``'s ``scan_in[i]``, as the RTL connects it
#. the segments of ``u_part0``, ``u_part1``, ``u_part2`` and ``u_part3``,
   each entering at the partition's north edge, ending on a lockup latch and
   leaving at its south edge
#. the return hop from ``u_part3``, along the south strip and up the east
   strip into the top band, about 4.2 mm
#. the i-th column of the top's ``clk_core`` flops, from south to north
#. a lockup latch, then ``scan_out[i]`` on the north edge beside
   ``scan_in``

Chains 8 (``clk_ring``) and 9 (``clk_afe``) hold only top flops, start and end
on the north edge and have no lockup latch. A lockup latch is
``sg13g2_dllrq_1``, transparent while its clock is low, with its reset tied
inactive. Each chain 0 to 7 has five of them, 40 in all. Each latch is placed
beside the last flop of its segment and clocked from that flop's leaf net (or
from a copy of the leaf buffer where the leaf already drove eight pins), and
an output buffer beside it (``sg13g2_buf_8``, one of them upsized to
``sg13g2_buf_16`` by repair) drives the wire to the next segment. The clock
skew script puts the partition's latches at 1.554 to 1.658 ns from its clock
pin, inside the spread of its flip-flops (1.428 to 1.656 ns), and the top's
at 2.562 to 2.590 ns from the block pin, against a flip-flop mean of
2.645 ns.

Stitching buffers the return hop with an ``sg13g2_buf_4`` every 600 um, 64
on the eight hops. Repair after placement and after the clock tree upsized
them to ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and removed 30, so 2 to 6
remain on each hop in the routed top, 34 in all.

The lengths below are from ``scan_chains.txt`` of both levels in the clean
build. A partition segment is the same in every partition, and the top
segment is the whole chain less four partition segments. The latches add no
shift cycle.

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

In release 1.3, chain 5 holds the correction-update flag too: 417 flops in
each partition segment and 1,816 in the whole chain, which is then the
longest (section Release 1.3). A full load of the longest chain takes 1,812
shift cycles (1,816 from release 1.3 on), about 91 us at 20 MHz. The scan shift simulation passed on every chain of both levels (2,812
cycles at the block, 1,416 in the stand-alone partition).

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

Flat timing of the clean build in ``shift``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - paths
     - setup, slow (ns)
     - hold, slow and fast (ns)
   * - every path of the block
     - +14.048 (``scan_lockup_0`` to ``scan_out[0]``)
     - +0.131 and +0.057
   * - ``scan_en`` to every scan flop and clock gate
     - +35.083
     - +0.973 and +0.339
   * - return hop, ``u_part3``'s latches to the top's first flops
     - +21.788
     - included above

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

Every SRAM clock pin is scheduled early, inside the block, to close the hold
of the SRAM's inputs. The offset table (SRAM clock offsets) lists all 18 pins
with their offsets and slacks. In the clean build they are 0.421 to
0.459 ns early in the partitions and 0.475 and 0.486 ns at the top, at the
slow corner, against a limit of 1.2 ns, and they are left out of the skew
figures above. With each pin moved back to its register mean, the hold of
its write data, mask or address would fall to -0.164 to -0.351 ns at the slow
corner and -0.112 to -0.173 ns at the fast one. As built it is +0.131 ns
or more at the slow corner and +0.057 ns or more at the fast one. The chip
needs to do nothing for them.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff`` from
their routed databases, with ``manifest.tsv`` (every file with its size and
SHA-256, the commit and the SHA-256 of each routed database) and a
``README.md``. ``make handoff-check`` reads every file back against the
manifest, reads each view, and times each level and mode at every corner
from the views alone. In the release run both passed, with 35 views in the
manifest; the read-back gave the same setup slack as sign-off at both levels
(+0.051 ns and +0.286 ns, slow corner).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - files, for each level
     - written from
   * - GDS
     - ``LEVEL.gds``
     - the flow's final GDS with filler cells, the top's with the partitions
       and SRAMs merged
   * - abstract
     - ``LEVEL.lef``
     - the routed database
   * - timing model
     - ``LEVEL_CORNER.lib``
     - the routed database without driving cells, one corner a session
   * - mean register latency
     - ``tone_partition_latency.txt`` (slow),
       ``symbol_aligner_CORNER_latency.txt``
     - the session that wrote the timing model
   * - netlist
     - ``LEVEL.v``
     - the routed database, antenna diodes included, filler cells left out
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - OpenRCX on the routed database
   * - constraints
     - ``LEVEL.MODE.CORNER.sdc``
     - the committed constraints of the mode

The corners are slow (1.08 V, 125 C, capacitance times 1.12), typical (1.2 V,
25 C, nominal) and fast (1.32 V, -40 C, capacitance times 0.88, with the
kit's SRAM views at -55 C), and the modes ``func`` and ``shift``. The
committed SDCs source a script of the sign-off installation to place each
port delay at the mean register arrival, so they can be read only where
sign-off is installed. The hand-off SDCs stand alone instead: every port
delay is written out as the budget plus that corner's arrival at the
register nearest the mean, so there is one file for each mode and corner.
The partition's timing models are timed on the nominal extraction at every
corner and the top's on the extraction of their corner. The models list
``VDD`` and ``VSS`` as plain input pins.

Metal-only fixes
----------------

A logic fault found after tape-out is fixed as release 1.3 on the metal
masks alone, with the spare cells of release 1.2. The fix may change only
the metal and via layers from Metal1 up, and in the partitions only their
signal layers, Metal1 to Metal5. It cuts the spare inputs
that it uses from their island's tie net and wires them, and the spare
outputs, to functional nets. Every cell, fill included, stays where
release 1.2 put it, and every layer below Metal1 stays as it is. Inputs
that the fix does not use stay on the tie net, and a constant 1 comes from
a spare inverter with its input tied.

A used spare flip-flop needs a clock, a reset and a scan enable, and each
must come from a free load that the spare list records for its island. The
clock tree's leaves, the reset nets and the ``scan_en`` tree are built with
up to 8 sinks, which is Liberty's fanout limit, so a ninth sink fails
sign-off's fanout check. The clock is taken in one of two ways:

* from the recorded leaf, which has fewer than 8 sinks, wired to the
  flip-flop's CLK
* through the island's reserved BUF4 (``spare_<island>_clkbuf4``), where no
  such leaf lies within about 100 um. The buffer's input is wired to the
  leaf's parent net and its output to CLK.

RESET_B goes to the recorded reset net and SCE to the recorded ``scan_en``
net of the island. Several islands can record the same net and share its
free pins, 8 less its recorded loads, so a fix that uses more than one spare
flip-flop counts the sinks of each net that it joins again.

Either clock connection moves the new flip-flop's clock arrival away from
that of the registers it talks to. On a leaf, the flip-flop sees the leaf's
insertion delay plus its own wire, and the added load slows every other sink
of that leaf. Through the reserved buffer, a BUF4 and its wire take the
place of the leaf buffer. The partition has +0.051 ns of setup slack at the
slow corner and +0.057 ns of hold slack at the fast corner, so a fix must
state the skew that it adds on every path through the new flip-flop and
through the other sinks of its leaf, and time both at the slow and fast
corners. The spreads of ``clk_core`` arrival measured on release 1.2
(``make leaf-spread TIMING_FLOW=build/spare/flow``, on run s6 of the
development build, whose databases equal the clean run's) are below. The
leaves with fewer than 8 loads give the same or smaller figures. A spare
flip-flop on a recorded leaf thus sees its leaf's arrival within about
10 ps, while the registers that it talks to may sit on other leaves, up to
the level's spread away.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - corner
     - insertion spread between the sinks of one leaf (ns)
     - insertion spread over all leaves (ns)
   * - ``tone_partition``
     - slow
     - 0.010
     - 0.227
   * - ``tone_partition``
     - fast
     - 0.010
     - 0.113
   * - ``symbol_aligner``
     - slow
     - 0.003
     - 0.146
   * - ``symbol_aligner``
     - fast
     - 0.003
     - 0.072

A used spare flip-flop must also join a scan chain or be accounted for by
the scan check. The check takes a flip-flop as an unused spare only while its
clock pin is on a tie net and its output has no load, and it fails on any
other flip-flop that is off the chains. To join a chain, the spare's SCD is
wired to the output of a chain flip-flop of the same clock and the next
flip-flop's SCD to the spare's Q, which lengthens that chain by one, and
the scan shift simulation runs on the new lengths.

A fix on metal alone cannot add antenna diodes, because a diode is a cell,
so every new wire must meet the antenna rules by its routing, with jumpers
at most.

Release 1.3 is the worked case (``flow/scripts/eco/metal_fix.tcl``, the clean run at ``e77ca89``).
The script finds every net that it taps from the registers whose names
synthesis keeps, checks each cell and pin on the way, and stops with a
message where the netlist differs. It uses the full island nearest to
``part_regs`` and the ``coef_write`` register (p16) and the island nearest to
the chain answer register (p31):

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - spare
     - cell
     - use
   * - ``spare_p16_ff``
     - ``sg13g2_sdfrbpq_1``
     - the flag
   * - ``spare_p16_inv_a``, ``spare_p16_nand3``
     - inverter, NAND3
     - register write, then the clear (write of 1 to ``STATUS`` bit 2)
   * - ``spare_p16_aoi21``
     - A21OI, A1 and A2 joined
     - the inverted set term, NOR of ``coef_write`` and inverted
       ``init_done``
   * - ``spare_p16_nand2``, ``spare_p16_oai21``
     - NAND2, O21AI with A1 and A2 joined
     - hold unless cleared, then next state = set or hold
   * - ``spare_p16_nor2``
     - NOR2
     - read select: own register read and ``STATUS`` address
   * - ``spare_p16_mux2``
     - MUX2, all inputs on the flag
     - buffer for the 500 um branch to p31
   * - ``spare_p16_buf4``
     - BUF4
     - scan enable of the flag and of the next flop on the chain
   * - ``spare_p31_mux2``
     - MUX2
     - bit 2 of the chain answer register's next state

The tapped nets and their loads, counted by the script on the release 1.2
database against the limit of 8:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - role
     - net
     - loads before
     - loads after
   * - ``coef_write``
     - ``coef_write``
     - 3
     - 5
   * - inverted ``init_done``
     - ``_16540_``
     - 5
     - 6
   * - inverted register write
     - ``_23578_``
     - 2
     - 3
   * - ``STATUS`` address, and inverted
     - ``_18612_``, ``_18610_``
     - 1, 3
     - 2, 4
   * - write data bit 2
     - ``_23840_``
     - 7
     - 8
   * - inverted register read
     - ``_16578_``
     - 2
     - 3
   * - clock leaf
     - ``clknet_leaf_266_clk_core_regs``
     - 5
     - 6
   * - core reset
     - ``net9004``
     - 4
     - 5
   * - scan enable (one load moved behind the BUF4)
     - ``scan_enable_L1_net_287``
     - 8
     - 8

The flag takes its clock from the leaf that the spare list records for p16
(77 um away), its reset from the recorded reset net, and its scan enable
through the island's BUF4, which takes over the scan enable pin of
``u_ref_words.word_first[25]``. That flop is also the flag's successor on
chain 5: its SCD now comes from the flag, whose SCD takes the link from
``u_delay_regs.pending[94]``. The successor shares the flag's leaf. The
predecessor is on another leaf (``clknet_leaf_264_clk_core_regs``), as it
was for the link that the flag now splits, and the hold of that link is in
the table below.

Two things were learned on the way (run record). ``init_done`` carries the
partition's critical path to the chain answer registers (+0.217 ns of setup
in release 1.2), and one more load on it took that path to -0.053 ns, so the
set term reads the inverted ``init_done``, which has 1.5 ns. A 500 um branch
of the flag's own net broke the antenna rule at a gate input beside the flop
(cumulative Metal3 ratio 218 against 200), and jumpers did not cure it, so
the branch has a buffer of its own.

Timing before and after (``make metal-timing``, both corners and modes):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - setup 1.2 (ns)
     - setup 1.3 (ns)
     - hold 1.2 (ns)
     - hold 1.3 (ns)
   * - partition worst, functional mode
     - +0.051
     - +0.051
     - +0.059
     - +0.059
   * - into the flag (``spare_p16_ff/D``)
     - none
     - +1.349
     - none
     - +0.301
   * - chain answer bit 2 (``u_chain.up_rdata_out[2]``)
     - +0.837
     - +0.517
     - +0.503
     - +0.499
   * - scan link into the flag (``spare_p16_ff/SCD``, shift mode)
     - none
     - +48.855
     - none
     - +0.227
   * - scan link out of the flag (next flop's SCD, shift mode)
     - +48.923
     - +48.927
     - +0.214
     - +0.228

The flag's clock pin sees 1.844 ns of insertion at the slow corner and
0.811 ns at the fast one. It adds 0.002 ns to its leaf's spread, and no
other sink of the leaf moved by more than 0.010 ns (slow) or 0.004 ns
(fast). The router also rewrote the pin access of some 19 nets away from
the fix, clock trunks among them, so the sign-off counts those nets as
rerouted.

Release 1.2 was not checked for density fill around changed wires, and
neither is release 1.3 (section What was not checked).

What was not checked
--------------------

* Crosstalk and noise. Timing is static with extracted parasitics and no
  coupling analysis.
* Electromigration, on signal, clock and supply wires.
* Dynamic IR drop. Only the static drop is computed.
* Metal density. Neither GDS of the clean build contains metal fill (no
  shapes on the kit's fill datatype), and sign-off ran DRC without density.
* Antennas at the partitions' inputs, seen from the top, because the
  partition's abstract has no gate areas, except by the project's stricter
  antenna deck on the tops of releases 2.1 and 2.2, whose GDS holds the
  partitions (run record Antennas across levels).
* Extraction corners. The kit's extraction rules are nominal, and sign-off
  takes max and min RC as their capacitance times 1.12 and 0.88.
* Corners beyond slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
  (1.32 V, -40 C). The fast SRAM views are characterized at -55 C.
* The crossings beyond their structure. Gray coding, pulse widths and the
  stability of held data are left to the testbench, and sign-off did not
  search along the scan chains, because it takes ``scan_en`` and
  ``scan_in`` as 0.
* Removal from the reset pins. They have no port budget, only the
  ``set_max_delay`` bound.
* The inside of the kit's SRAM macros, which DRC and LVS take as black boxes.
* Glitch power, and power at any corner but typical.
* Routing of the chip over the block, and the two copies placed together.
* The hand-off views were read back in OpenROAD and STA only.

Open items
----------

* The partition is 38% above its cell estimate, and ``LINES`` stays at 8.
* Five partition mutants survive the partition's sign-off in the clean build
  (28 of 30 caught over all modules, 17 of 20 in control logic), with the
  partition's chain testbench counted. A release counts the block's own
  testbench alone, and then mutant 100 survives too and the control score is
  80%. The testbench notes argue that none of the six changes behaviour at
  the block's ports. The top's sign-off caught all 30 and all 20.
* The documents do not say whether the two copies steer one sample-clock
  synthesizer or one each. Each NCO word is an absolute offset that replaces
  the previous one, so the words of two copies would overwrite each other at
  a shared NCO input.
