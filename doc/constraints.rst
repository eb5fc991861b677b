Timing constraints
==================

The block has one SDC for each level and mode. Each file holds every
constraint of its level and mode and sources no other file of the project,
because ORFS copies the SDC into its results folder and reads the copy, so a
file sourced beside it would not be found. Each file does source
``/opt/signoff/sdc.tcl``, the sign-off installation's script that places the
port delays at the mean register arrival (Port budgets), so the committed
files can be read only where sign-off is installed.

For the hand-off, ``make handoff`` writes stand-alone copies, one for each
level, mode and corner, in which every port delay is written out as the
committed budget plus that corner's mean register arrival. The target is new,
and no hand-off SDC is part of a recorded run yet.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - file
     - mode
     - clocks (ns)
   * - ``constraints/symbol_aligner.func.sdc``
     - ``func``
     - ``clk_core`` 7.0765, ``clk_ring`` 50, ``clk_afe`` 28.300
   * - ``constraints/symbol_aligner.shift.sdc``
     - ``shift``
     - all three at 50
   * - ``constraints/tone_partition.func.sdc``
     - ``func``
     - ``clk_core`` 7.0765
   * - ``constraints/tone_partition.shift.sdc``
     - ``shift``
     - ``clk_core`` 50

Every file sets 0.21 ns of setup and 0.05 ns of hold uncertainty and derates
cells and nets by 5% early and late. The SRAMs have slow and fast views, so no
instance needs the larger derate of a typical-only view. Inputs are driven by
sg13g2_buf_2 and outputs carry 10 fF, or 20 fF on ``tout*``, ``nco_valid``
and ``nco_word`` at the block.

Port budgets
------------

Port delays count from the mean clock arrival at the registers. Each file
sources ``/opt/signoff/sdc.tcl`` after the clocks, case analysis, drivers and
loads, and takes its reference from ``at_mean_arrival``. Before the clock tree
that gives the clock alone. After the tree the flow sets ``::clock_tree_built``
and reads the same file again, and the delays then count from the register
nearest the mean.

The block's budgets are those of the specification (section Ports). In
``shift`` every block port gets 10 ns, a fifth of the period, which is the
least the specification allows. The functional ports carry nothing during
shift. ``scan_en`` gets the same 10 ns, counted from the mean register arrival
of ``clk_core``, and is checked at the flops of all three clocks, which run in
phase in shift. The test ports of the block are:

.. list-table::
   :header-rows: 1
   :widths: 30 14 20 20 16

   * - block ports
     - clock
     - ``func`` max (ns)
     - ``shift`` max (ns)
     - min (ns)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 1.415 (20%)
     - 10.0
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ring``
     - 10.0
     - 10.0
     - 0
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_afe``
     - 5.66 (20%)
     - 10.0
     - 0
   * - ``scan_en``
     - ``clk_core``
     - held at 0
     - 10.0
     - 0
   * - ``test_mode``
     -
     - held at 0
     - held at 1
     -

Partition budgets
~~~~~~~~~~~~~~~~~

A partition's tone pins sit behind the top's port buffers. At the slow corner,
with the 5% derate, an sg13g2_buf_2 that drives 14 fF takes 0.13 ns and an
sg13g2_buf_4 that drives the 20 fF block load takes 0.17 ns. The wire between
the block pin and the partition pin crosses the side strip, about 50 um since
the strips were widened to 49.92 um (floorplan notes). We add 0.3 ns to the
block's budget on both sides, which covers one buffer, the wire and one repair
buffer. Flat timing of the release run leaves +0.057 ns on the worst tone
input path, ``tin1_valid`` into ``u_part1``.

A chain or position hop runs from a register in one partition to a register in
the next, or between the top's chain master and P0, across a channel of at
most 30 um. We split the period as follows:

* the receiving side gets 50% (input delay 50%)
* the driving side gets 40% (output delay 60%)
* 10%, 0.71 ns in ``func``, is left for the 0.21 ns uncertainty, about 20 ps
  of channel wire and up to 0.48 ns of clock arrival difference between
  neighbours

Each partition checks its own side against its own mean arrival. The two
sides add up to 90% of the period, so the hop closes when the neighbours' port
registers arrive within 0.48 ns of each other. The specification matches the
partitions' clock pins within 0.2 ns (section Clock tree), and the flat timing
run confirms each hop.

A scan hop starts at the lockup latch that ends a segment. The latch opens at
the falling edge, so the hop has the second half of the period. The latch side
gets 15% of the period (output delay 35%) for the latch and its wire to the
pin, and the receiving side 25% (input delay 75%). The same 10% is left over.
Both modes use these shares, because the scan data pin is timed in ``func``
too. ``u_part0``'s scan inputs are driven instead from the block's
``scan_in`` ports through the top's port buffers, launched at the rising edge
with 20% of the period outside the block. ``u_part3``'s scan outputs feed the
return hop to the top band, about 4.2 mm through the south and east strips
with a buffer every 600 um, which only the top's constraints time. In
``func`` that hop has the same half period, 3.54 ns less the latch's share,
and no run has timed it yet.

In ``shift``, ``scan_en`` at a partition pin gets half the period, like a
chain input, because it comes from the top's buffer tree.

The raw ``rst_core_n`` gets half of the block's reset bound, and the top's
route from the block pin to each partition takes the other half.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - partition ports
     - direction
     - ``func`` max (ns)
     - ``shift`` max (ns)
     - share
     - min (ns)
   * - ``tin_*``
     - input
     - 3.5
     - 10.3
     - block + 0.3
     - 0
   * - ``tout_*``
     - output
     - 3.8
     - 10.3
     - block + 0.3
     - 0
   * - ``dn_*_in``, ``up_*_in``
     - input
     - 3.538
     - 25.0
     - 50%
     - 0
   * - ``dn_*_out``, ``up_*_out``, ``pos_*``
     - output
     - 4.246
     - 30.0
     - 60%
     - 0
   * - ``scan_in``
     - input
     - 5.307
     - 37.5
     - 75%
     - 0
   * - ``scan_out``
     - output
     - 2.477
     - 17.5
     - 35%
     - 0
   * - ``scan_en``
     - input
     - held at 0
     - 25.0
     - 50%
     - 0
   * - ``rst_core_n``
     - set_max_delay
     - 3.538
     - 25.0
     - 50% of one period
     -

The partition's sign-off configuration takes these figures as its port
limits, with the driver and a load of 10 fF on every port.

Crossings and resets
--------------------

The three clocks are asynchronous and share no clock group. Every crossing path
is bounded by ``set_max_delay -ignore_clock_latency`` at one ``clk_core``
period of the mode (7.0765 ns in ``func``, 50 ns in ``shift``), and its hold
check is removed by ``set_false_path -hold``. ``clk_core`` is never slower than
the receiving clock, so held data has settled before the synchronized level that
announces it is used, which takes at least one more receiving edge. The
exceptions name the synchronizers' first stages and the held data registers,
so a new crossing that is not listed shows up as a failing path between
unrelated clocks. A register or synchronizer of the table that is renamed in
the RTL must be renamed in the SDC too, or its exception matches nothing, which
sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - from
     - to
     - reason
   * - ``clk_ring``
     - ``u_reg_bridge`` request and ring-ready synchronizers
     - level into a two-flop synchronizer
   * - ``clk_core``
     - ``u_ring_node`` acknowledge and core-ready synchronizers
     - level into a two-flop synchronizer
   * - ``u_ring_node`` request write, address and data
     - ``clk_core``
     - held while the request is up
   * - ``u_reg_bridge`` answer error and data
     - ``clk_ring``
     - held while the acknowledge is up
   * - ``clk_core``
     - ``u_nco_crossing`` request and core-ready synchronizers
     - level into a two-flop synchronizer
   * - ``clk_afe``
     - ``u_nco_crossing`` acknowledge and afe-ready synchronizers
     - level into a two-flop synchronizer
   * - ``u_nco_crossing`` held word
     - ``clk_afe``
     - held while the request is up
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_afe_n``
     - everything they reach
     - asynchronous assertion, release timed by the synchronizers

The reset ports have no input delay, only the bound, so they are asynchronous
at the reset synchronizers in ``func`` and at every flop of their domain in
``shift``, where ``test_mode`` bypasses the synchronizers. Removal is not
checked from a reset port. In ``func`` the synchronized reset is an ordinary
``clk_core`` path, and its recovery and removal are timed at every flop.

The foreign-reset synchronizers (``u_ring_ready_sync``, ``u_core_ready_sync``
and ``u_afe_ready_sync``) take the other domain's synchronized reset, so in
``func`` they are covered by the level exceptions. In ``shift`` the bypass
feeds them from the reset port, and the reset bound covers them.

Case analysis holds ``test_mode`` and ``scan_en`` at 0 in ``func``. In
``shift`` only ``test_mode`` is held, at 1, and ``scan_en`` is a timed input
(tables above), so that its change ahead of a capture edge is checked at the
scan enable of every scan flop and the test enable of every bank clock gate.
The scan flops' data and scan pins have unconditional checks in the kit's
Liberty, so ``func`` times the shift paths at 7.0765 ns too, and the flow
repairs their hold without a mode of its own.

Flow notes
----------

* The exceptions find the registers by the names that Yosys gives them after
  flattening (``u_nco_crossing.held_word[0]$_DFFE_PP_``) and by the kit-cell
  instances of the synchronizer wrappers (``u_first``). Scan replacement keeps
  both.
* ``check_setup`` lists the three reset ports as missing an input delay, and in
  ``shift`` the four foreign-reset synchronizers' first stages as unconstrained,
  because only the reset ports reach them there. At the block it lists each
  partition's ``rst_core_n`` pin too. All of them are bounded by the reset
  ``set_max_delay``, which sign-off's own constrained check accepts.

Checks run
----------

We synthesized both levels with ORFS and read each SDC in OpenSTA on the
netlist with the slow SRAM views. Every exception matched paths, and
``check_setup -verbose`` showed only the reset items above. ``signoff run
--early`` passed lock, sdc, constrained and exceptions at both levels with
the partition port limits above.

The partition's timing views for the block are written from its routed
database with this SDC, on the flow's nominal extraction and without driving
cells (``flow/scripts/write_views.tcl``). The mean register latency written
beside them differs from the figures that our skew script and sign-off
report, and the specification (section Clock tree) says why and which one the
top uses.

Sign-off ran every timing check of both modes at the slow, typical and fast
corners in the release run at ``ff48a6e``, with these constraints, the new
chain order and ``scan_en`` timed in ``shift``, and passed at both levels.
The stand-alone SDCs that ``make handoff`` writes were read back in the same
run and gave the same slack at both levels.
