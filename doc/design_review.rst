Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each reading worked concrete cases through the plan
and recomputed its budgets, and only faults shown by a failing case were kept.
A second reading, after the first fixes, added the six cases S1 to S6. Every
case was fixed in the specification before the RTL was written. Where a later
case replaced an earlier fix, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The error term was turned towards the reference point by sign changes
       alone. With c = 1 + 0.01j, tones in quadrant 1 shrank the phase error
       while tones in quadrants 2 and 4 grew it, so a group of mostly
       quadrant 2 and 4 tones ran away until the correction saturated.
     - serious
     - The term became s = e (d_re - j d_im). S2 later replaced the reference
       signs by the signs of u.
     - converge
   * - R2
     - Taking the phase from the low 16 bits of tone x delay made one delay
       step a 22.5 degree turn at tone 4095 and limited the rotation to
       1/16 sample, about -14 dB at the top tones.
     - serious
     - The delay is 24 bits and the phase is bits [23:8] of the product,
       0.09 degrees a step at tone 4095.
     - model checks, workload
   * - R3
     - A second ring write to a partition bank in mid-symbol arrived while
       the first was still held for the gap, and one of them was lost.
     - serious
     - Every chain access is answered, writes included, and the master keeps
       one access outstanding.
     - chain
   * - R4
     - A two-bit sync code could not mark a sync symbol in the middle of a
       window, so with W = 2 the second and third sync symbols were not
       accumulated.
     - serious
     - The code is three bits: sync, first and last.
     - window_sums
   * - R5
     - The first outline of 1,700 x 700 um gave 36.7% utilization with
       300,000 um2 of logic, against 53%.
     - serious
     - The core is sized as placed area / 0.53 + SRAM area from the first
       synthesis. The width is set by the SRAM row, so the aspect may fall
       short of 2 and is then reported.
     - floorplan check, utilization of every routed run
   * - R6
     - A reset of one domain in mid-transfer created or tore a transfer. A
       core reset let the ring take a stale answer for its next request, and
       an afe reset made the NCO port repeat the last word.
     - serious
     - Both ends of each handshake are cleared when either domain is reset,
       each through its own synchronizer. Held data has no reset, a ring
       access that meets a core reset is answered with an error, and every
       reset has a minimum length.
     - resets_alone, resets_min
   * - R7
     - A ring write held across a core reset reached a bank while init was
       writing it, and the first tones after the reset met init writes.
     - serious
     - Bank service and acknowledges wait for init to finish, and tones are
       dropped until the first ``tin_sym`` after init.
     - resets_alone, sync_init
   * - R8
     - The loop state and the tone table were read after reset without
       initialization, so an enabled line's unknown frequency term steered
       the NCO.
     - serious
     - The top's init clears the loop state, and the accumulator and LMS
       enables reset to 0 until software has loaded the tone table.
     - four-state simulation, sync_init
   * - R9
     - One idle cycle inside a symbol shifted the line slots, and an error
       bank write then met another line's read of the same bank.
     - serious
     - A symbol is contiguous. The input stage checks the sequence, sets a
       sticky error bit and suppresses bank writes for the rest of the
       symbol.
     - breaks
   * - R10
     - The 16-bit saturating sum reversed the update's sign for W of 1 or
       more. +48,000 clamped to 32,767, and after -38,400 the sum read -5,633
       where the true sum was +9,600.
     - serious
     - The first fix scaled each term by 2^-(W+2), which S1 replaced. Each
       rounded term is now clipped to 1023 >> W, so a full window of
       32 x 2^W terms stays within 32,736 and the sum never reaches the rail.
       Each partition holds a copy of W for this, written by the top.
     - window_sums
   * - R11
     - The tone-table word for the next 16 tones reached the partitions while
       the error stage still needed the previous one, so up to 7 of every
       128 samples used the wrong quadrant.
     - serious
     - The quadrant is taken at c0 from a buffer of the current and next
       word and carried down the pipeline.
     - workload
   * - R12
     - The tone output budget was read as counting from the block pin, which
       would leave 2.55 ns from the clock to the ``tout`` registers.
     - no fault
     - Port budgets count from the mean clock arrival at the registers. The
       plan now states how the top's registers are balanced and that port
       registers stay within 500 ps of the mean.
     - flat timing, sign-off clocks check
   * - R13
     - The loop could read a pilot register before its capture, 5 cycles
       after the last line left c0, and take the previous symbol's value.
     - minor
     - The loop starts at least L + 8 cycles after the pilot tone has passed
       partition 0's input.
     - workload
   * - R14
     - The chain's bank service rule named only pending updater writes, so a
       chain access could meet an accumulator write after the tone left c12.
     - minor
     - Bank service waits until no write of the accumulator or the updater
       is pending.
     - chain
   * - R15
     - The scan hop from the top to P0 had no lockup latch, so up to 0.8 ns
       of skew had to be covered by hold buffers on eight chains.
     - minor
     - The top's core chain outputs have lockup latches too.
     - scan shift simulation, shift-mode hold
   * - R16
     - The plan overstated the SRAM read margin (about 0.7 ns is left for the
       wire, not 1 ns) and missed the positive setup of ``A_WEN`` and
       ``A_MEN`` (up to 0.97 ns). The top band's SRAMs could not stand on
       their short edge in a 300 um band.
     - minor
     - The budgets were restated from the kit's Liberty. The top band's SRAMs
       lie along its south edge in MX.
     - routed timing of every run
   * - S1
     - The W-dependent scaling cut the error term to 3 bits at W = 7 and
       floored it, so a converged line with s alternating +100 and -100
       summed to -2,048 over a window and the correction drifted.
     - serious
     - The W-dependent shift is gone. The term t is s / 16 rounded half away
       from zero, then clipped to 1023 >> W (see R10), which leaves small
       terms untouched at every W.
     - window_sums, model checks
   * - S2
     - The error term used the reference quadrant d, so with a correction far
       from the real axis (c = -1 or c = j) the update ran away or circled.
     - serious
     - The rotated input u = x w is formed first and y = u c second, and the
       term is s = e conj(sgn(u)).
     - converge
   * - S3
     - After a ring reset, a new read could take the answer of the access
       that the reset abandoned.
     - serious
     - The chain master is outside the ring reset. It discards the abandoned
       answer and takes no new ring request until that answer has arrived.
     - resets_alone
   * - S4
     - The asynchronous assertion of a foreign reset cleared flops that a
       running domain was sampling.
     - serious
     - Each domain sees a foreign reset only through its own two-flop
       synchronizer, as a synchronous clear. An offered NCO word stays until
       it is taken.
     - resets_min, crossings check
   * - S5
     - An NCO word formed directly from the frequency terms left half of the
       clock offset uncorrected.
     - serious
     - A top register accumulates the scaled sum of the frequency terms, and
       each word is that absolute offset in units of 2^-32 of nominal, a
       positive word raising the rate.
     - workload (``expect_nco``)
   * - S6
     - After a truncated symbol, tones 0 to 15 of the next symbol used a
       stale table word.
     - serious
     - Each partition has ``TT_WORD0``, written by broadcast whenever table
       word 0 is written and used for tones 0 to 15.
     - breaks

Scan chain order
----------------

The first full pass drove ``u_part0``'s scan inputs from the top's last core
flops, which the RTL does not have, so the top's equivalence check, which
compares every input of a hardened instance in functional mode, failed on
those eight pins. The chains were reordered to run through the partitions
first, and the change was read once more against the requirements by a
reader who had no part in it. The reading worked the change through shift and
functional timing, lockup phases, pins and strips, equivalence, test time
and chains 8 and 9.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Chains 0 to 7 ran from ``scan_in[i]`` through the top's flops into
       ``u_part0``, so ``u_part0/scan_in[7:0]`` was driven by the top's
       lockup latches in the netlist and by the block's ``scan_in`` in the
       RTL, and equivalence failed on those pins.
     - serious
     - Chains 0 to 7 run from ``scan_in[i]`` straight into ``u_part0``,
       through ``u_part1`` to ``u_part3``, and back to the top's flops, so
       every partition's scan input is driven as the RTL drives it.
       ``scan_out[7:0]`` moved to the north edge.
     - sign-off ``equiv`` and ``rtl`` at the top, ``make scan-shift``
   * - R17
     - The return hop from ``u_part3`` to the top band is about 4.2 mm. The
       partition's lockup latch launches at the falling edge and the top's
       first flop captures at the next rising edge, which leaves about 20 ns
       of setup and 25 ns of hold slack in ``shift``.
     - no fault
     - None needed. The hop runs along the south strip and up the east strip,
       buffered every 600 um, and is timed in ``shift``. The kit's scan flop
       checks SCD whatever SCE is, so ``func`` times the same hop in half of
       the 7.0765 ns period, and it is closed there like any other path.
     - sign-off in both modes at both corners, ``make scan-shift``
   * - R18
     - ``scan_en`` was held by case analysis in both modes (0 in ``func``, 1
       in ``shift``), so its change ahead of a capture edge was never timed
       at the SCE pins of about 14,500 scan flops or at the test enables of
       the bank clock gates.
     - serious
     - In ``shift`` only ``test_mode`` is held at 1, and ``scan_en`` is an
       input with the shift port budget. Its buffer tree is built by the flow
       in groups of eight loads, with a branch to each partition pin.
     - shift-mode sign-off at both levels and corners, flat timing in
       ``shift``

ECO 1: short gap between symbols
--------------------------------

Release 1.0 left the outputs and the last corrections of a symbol undefined
when the next symbol started fewer than 16 idle cycles after it, and an FFT
that moves its window after a loop step can shorten one gap. The ECO defines
the case (interface specification, section Short gap). The change was read
once against the requirements, the changed plan, the released RTL and the
interface specification by a reader who had no part in it. The reading traced
every gap from 0 to 17 idle cycles through the pipeline's tags and write
permissions. Below, the earlier symbol's last tone is in the input register
at edge a, the gap is G idle cycles and the new ``tin_sym`` tone is in the
input register at edge b = a + G + 1.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The rule spoke of bank writes of the earlier symbol still in flight,
       but the mechanism ORs the write permissions, which every tone of a
       good symbol holds whatever its class and ``acc_en``. After a data
       symbol with G = 13 a chain read is served in the gap, because no
       write is pending, and ``seq_error`` is still set at b + 1.
     - serious
     - The rule is a gap rule. A start fewer than 16 cycles after the
       last tone of a good symbol sets ``seq_error`` and drops that symbol's
       unregistered writes, whatever its class.
     - short_gap_cases (a read of P1 served in a gap of 13 after a data
       symbol), short_gap_sweep (P2 with ``acc_en`` 0 at every gap)
   * - E2
     - An OR over stages 1 to 17 fires up to G = 16, which release 1.0
       allows. With W = 0 and the updater on, G = 16 lost the update of
       ``C[7][127]`` that release 1.0 lands at b + 2, with no read near it,
       and flagged an error on a legal stream.
     - serious
     - The start is qualified by stage 16 alone (``write_ok[16]`` and its
       tag), which holds a tone of a good, contiguous symbol exactly when
       G <= 15.
     - short_gap_sweep (G = 15, 16 and 17 at W = 0 and W = 1)
   * - E3
     - Not every write of the earlier symbol stops. Writes registered at
       edge b land at b + 1. With W = 0 and G = 12 the correction of line 2
       and the sum clear of line 4 still land, and with G = 0 and W >= 1 the
       term of line 0's tone 4094 still lands.
     - serious
     - The outcome is stated by stage: writes registered at the start edge
       land one edge later and every later write is dropped. The
       specification and the model give for each G which lines' terms,
       clears and updates land. The SRAM enable and write pins stay free of
       logic.
     - short_gap_sweep (group 127 of every line against the model after
       each gap), short_gap, model checks
   * - E4
     - The planned test of one gap and the next never reached a gap where a
       read meets a write (odd G <= 11 after a window's last sync symbol on
       the coefficient bank, G = 1 between two sync symbols on the error
       bank), so defined outputs would have gone unchecked.
     - minor
     - The bench sweeps G = 0 to 17 after a window's last sync symbol for
       W = 0 and W = 1, the latter with G = 1 between two sync symbols.
     - short_gap_sweep, which fails on release 1.0's RTL
       (``tests/faults/eco_release_rtl.patch``)
   * - E5
     - "Symbol start" was open. The port-side ``symbol_start`` already
       limits the tone-valid paths (+0.057 ns flat), would add a cone of 19
       loads to that port path with no repair step in the ECO, and fires one
       edge early, so at G = 0 the last tone's writes escape.
     - minor
     - The registered start (``in_valid & in_sym``) is used, from register
       to register, with no new flop.
     - ECO sign-off timing, flat timing of the ECO'd block, G = 0 of
       short_gap_sweep
   * - E6
     - The frozen-layout exception listed only the ECO's own cells, but the
       resynthesised cone removes or resizes release cells, which the frozen
       placement check counts.
     - minor
     - ``except`` names the removed and resized cells, each with its
       reason. The patch that release 1.1 uses removes and resizes no release
       cell, and sign-off fails an ``except`` name that matches no change
       (new cells are not changes to the kept items), so the list is empty.
     - ECO sign-off ``frozen`` check

The reading found no fault in these cases: defined outputs for G = 0 to 15
once the later writes are dropped, the LMS state across windows (a correction
that lands implies that its sum clear landed, and the next window restarts
its sums), a chain bank access waiting in the gap (``busy`` follows the
accumulating and updating stages, so it still waits), sync code and class
timing, a bad start after a short gap, and a short broken symbol followed by
another start. Each of them is run in short_gap_sweep or short_gap_cases.

The reading did not trace these cases, which the bench now covers:

* A core reset a few cycles either side of a short gap: short_gap_cases
  asserts it 3 beats before the last tone, 4 cycles into a gap of 10 and
  3 beats after the start, and checks the entries and ``seq_error`` of the
  first symbol after init.
* The pilot loop and the NCO word across a short gap: short_gap_cases runs
  the loop on all 32 lines in every full symbol, each followed by a short
  gap, and checks the delays through the outputs and every NCO word.
* The ``WINDOW`` broadcast against stages c13 to c15: short_gap_cases writes
  ``WINDOW`` just before a gap of 2. The bench cannot time the broadcast
  from the ring, so the terms formed around it are read back rather than
  predicted, and everything else is checked exactly.
* Scan shift through the new cells: the scan shift simulation on the ECO's
  partition netlist.

Found after the ECO's first layout, and fixed:

* The first patch copied the changed registers' cones and loaded the flop
  ``u_input.in_sym``, which also drives the partition's output ``pos_sym``
  through an output buffer. Its gates were from register to register, but
  they loaded a net on a port path: the slow view's clock-to-output arc of
  ``pos_sym`` grew from 2.888 to 2.936 ns, and the top's setup slack from
  +0.286 to +0.238 ns. The patch that release 1.1 uses adds one AND gate on
  the release's inverted ``in_symbol`` and one NAND3 of release nets, reads
  the start from the gate after the input register, and loads no port path.
  The top's setup slack is back at +0.286 ns (the ECO's run record).

Release 1.2: spare cells
------------------------

Release 1.1 has no spare cells, so a logic fault found after tape-out would
need a new set of base masks. Release 1.2 adds a field of spare cells to both
levels of the routed release 1.1 layouts, so that such a fault can be fixed
on metal alone (M5). It changes no RTL, constraint or release cell. The
change was read once against the requirements, the changed plan, the
released floorplan, flow settings and run records, the kit's LEF and
Liberty, and the sign-off command's help and source, by a reader who had no
part in it. No database with spares existed at the time, so the reading took
the sink counts of the clock leaves and the cells in the pin gaps from the
flow settings and floorplan scripts rather than counting them. Cases S1 and
S2 below are this reading's own and not those of the first table.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The top's own standard-cell area is 186,000 um2, so 1% of it is 10 to
       11 full islands, not the 4 to 6 that were planned. Six islands in the
       top band left 282 um to the nearest spare, and the ``tin3_*`` port
       buffers in the west strip, about 2,900 um south of the band, had no
       spare within reach, so one distance limit for the whole top failed.
       Full islands beside every top cell would have passed 1.5%.
     - serious
     - About 10 full islands over the top band, and a reduced island (BUF4,
       two inverters, NAND2, MUX2 and a tie, 58 um2) beside each group of
       port buffers and the repeaters of each channel, about 16, for about
       1.4% in all. Each region has a distance limit of its own. The
       top's groups are within 92 um of their islands, but the top band's
       largest distance is 209 to 231 um against 200 um, which stays open
       (``signoff/pending``).
     - ``make spare-field`` at the top, region by region
   * - S2
     - The clock tree's leaves are built with up to 8 sinks
       (``CTS_CLUSTER_SIZE`` 8), which is also Liberty's fanout limit. A
       release 1.3 fix that joins a spare flip-flop's clock to the nearest
       leaf gives it 9 sinks and fails sign-off's fanout check, and the
       reset and ``scan_en`` nets behave the same. Rebuffering on metal
       alone would use the island's only BUF4 and put release sinks behind
       it.
     - serious
     - The spare stage records, for each full island, the nearest leaf of
       each clock with fewer than 8 sinks and the nearest reset and
       ``scan_en`` nets with a free load, with their distances. An island
       with no such leaf within about 100 um gets a second BUF4, reserved to
       clock its flip-flop from the leaf's parent net. The spare-field check
       holds every recorded load free.
     - ``make spare-field``, the spare list of each level in the hand-off
       (``make handoff-check``)
   * - M1
     - The pin gaps (core x 800 to 890 um at both edges) are open to cells.
       The chain-hop registers and lockup latches placed there were about
       256 um from the nearest island of a plain 9 by 3 grid.
     - minor
     - The plan moved the middle column's north and south islands to the
       band's edges beside the gaps. The built field has an island in each
       gap, and the check counts the cells in the gaps.
     - ``make spare-field``
   * - M2
     - An island has 26 input pins, so the partition's tie nets have about
       700 pins, not 300. Goals set from the old figure, with ECO 1's rate of
       one moved neighbour for each changed pin, would have failed at about
       450 rerouted nets.
     - minor
     - The plan gives about 330 cells added and about 500 nets rerouted in
       the partition, and about 220 cells added at the top, and the goals
       are set from these figures before the first run.
     - the ``cells_added`` and ``nets_rerouted`` goals of the release 1.2
       sign-off configurations of both levels
   * - M3
     - Without one inner island of the middle row, the band's largest
       distance is still about 186 um, within 200 um, so the planned fault
       would not have failed the check.
     - minor
     - The planted fault removes an island of the north or south row.
     - ``make spare-field-fault``
   * - M4
     - A scan check that exempts spares by name would pass a used spare
       flip-flop that release 1.3 leaves off the chains.
     - minor
     - An unused spare is a flip-flop whose clock pin is on a tie net and
       whose output has no load, and the check exempts only those.
     - the scan check's spare rule and its planted faults
       (``make spare-scan-faults``)
   * - M5
     - The requirements ask that every cell serve the function, and the
       roughly 550 spare cells serve none in release 1.2.
     - minor
     - The spares are there so that a fault found after tape-out can be
       fixed on metal alone, without new base masks. The plan gives this
       reason, and so does this table.
     - this table
   * - M6
     - The plan named the flip-flop's scan pins SI and SE. The kit's are SCD
       and SCE.
     - minor
     - Named as in the kit.
     - ``make spare-field`` (every spare input tied, by the kit's pin names)

The reading found no fault in these cases: equivalence and the RTL checks
with spares whose outputs are unloaded, the frozen comparison (filler cells
are not counted, and spare flip-flops appear in the logic and clock tree
items and match ``spare*``), timing with tied clock and data pins (constant
pins are skipped, and port budgets use clocked registers only), fanout, slew
and capacitance on the tie nets (constant pins are exempt), crossings, LVS
with unconnected output pins, DRC with kit cells, gate-level simulation with
the flip-flops held in reset, power and IR drop (leakage only), the scan
shift and four-state simulations, flat timing, skew, the hold-buffer share,
the utilization band of the floorplan check, and the hand-off read-back.

The reading did not trace these cases. What covers each of them now:

* The sink counts of the clock leaves and the fanouts of the reset and
  ``scan_en`` nets. The spare stage counts them on the routed release 1.1
  database as it places the islands and records the nearest free load of
  each kind for each full island, and ``make spare-field`` holds every
  recorded load free on the release 1.2 database. Several islands can record
  the same net, and they share its free pins (integration notes, section
  Metal-only fixes). The counts are below.
* Antennas on release 1.3's new wires. Not covered until release 1.3, whose
  sign-off checks antennas on its own database. The tie nets of release 1.2
  are repaired and checked like every other net.
* Density fill and its interaction with a metal-only change. Not covered
  until release 1.3. The hand-off GDS has no metal fill, as in releases 1.0
  and 1.1.
* Detailed-route pin access for the islands. Every spare input is reached by
  release 1.2's own routing of the tie nets, which sign-off's routing, DRC
  and LVS items check. Access to the output pins is not covered until
  release 1.3 wires them.
* Fast-corner hold of a fix that uses a spare flip-flop. Not covered until
  release 1.3. The integration notes, section Metal-only fixes, give the
  skew that a recorded clock load adds against the partition's margins.
* The slack of the paths that a spare 200 um away would serve. Not covered
  until release 1.3, whose sign-off times the fix.

Free loads that the spare stage counted on the routed release 1.1
databases (``build/spare/flow/*/reports/6_spare_fanouts.txt``). The
partition's leaves are 276 with 8 sinks and 120 with 1 to 7, its reset nets
68 with 8 and 86 with 3 to 7, and its ``scan_en`` nets 414 with 8 and only 2
with 7, so most islands record the same two ``scan_en`` nets. The top has
the same pattern (167 ``scan_en`` nets with 8 and 4 with 7):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - level
     - clock leaves with fewer than 8 sinks
     - full islands with a reserved BUF4
     - farthest recorded clock, reset and ``scan_en`` load (um)
     - most sinks on a recorded load
   * - ``tone_partition``
     - 120 of
       396
     - 1 of
       32
     - 113,
       1,019,
       991
     - 7
   * - ``symbol_aligner``
     - 52 of 192
     - 5 of 10
     - 224 (of the island's own clock), 578,
       734
     - 7

Release 1.3: the correction-update flag
---------------------------------------

Release 1.3 is the first fix after tape-out, on the metal masks alone. It
adds ``STATUS.coef_updated`` (bit 2 of 0x004) in every partition from
release 1.2's spare cells, so that software can tell that a read of many
corrections straddled an update. The change was read once against the
requirements, the changed plan, the released RTL, interface specification,
sign-off configurations, spare-stage scripts and run records, and the
sign-off command's help, by a reader who had no part in it. No release 1.2
netlist was at hand for that reading, so the fanout of the tapped nets was
counted afterwards by the fix's own script (below).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The bit was to be cleared by reset and left alone by init, but init
       rewrites every correction to 1.0. Software clears the bit and reads
       C[0][0..63], ``rst_core_n`` pulses between two accesses, and the
       reads of C[0][64..127] return 0x40000000 while ``STATUS`` reads the
       bit clear, so a mixed set is accepted.
     - serious
     - The bit is also set in every cycle while ``init_done`` is 0, so the
       first access after a reset reads it set. One more gate input and no
       more cells.
     - chain bench run ``coef_updated`` (``rst_core_n`` alone in
       mid-symbol), the planted fault of release 1.2's RTL
   * - R2
     - In a window's last sync symbol, the corrections of groups 0 to 126
       land long before a short gap drops anything (the last landed write
       of line 7 is about 237 cycles before the last tone, the first
       dropped one about 12 after). A clear at an unstated time reads the
       bit set on correct RTL, and a clear that races any write but the
       last landed one passes whichever wins.
     - minor
     - The runs state their edges: the clear racing the window's last
       landed write, a clear racing a dropped write, and the short-gap
       clear between the last landed and the first dropped write. They are
       in the partition chain bench, which times an access to the cycle.
     - chain bench run ``coef_updated``
   * - R3
     - Release 1.2 already reads bit 2 as 0, so four of the six planned runs
       pass on release 1.2's RTL, and the planted fault of release 1.2's RTL
       shows only the runs that expect the bit set.
     - minor
     - Three planted faults of the patched RTL: the bit set from the
       updater's flag before the short-gap kill, set on any write to the
       coefficient macro, and the clear winning over the set.
     - sign-off's ``faults`` check of ``tone_partition_metal``
   * - R4
     - An unqualified read term in the chain answer path corrupts answers
       passed up the chain. The request address loads only when a request
       is taken, so after a ``STATUS`` read partition 0 keeps 0x004, and an
       answer of partition 1 passed through it gets bit 2 forced to 1.
     - minor
     - The read term is selected by the partition's own register read and
       the ``STATUS`` decode, through a multiplexer in front of bit 2 of
       the answer register.
     - chain bench run ``coef_updated`` and the top bench's ``chain`` run
       (partition 0 ``STATUS`` read, then accesses to partitions 1 to 3),
       equivalence against the resynthesised patched RTL
   * - R5
     - Software can already detect a straddled read, indirectly, by reading
       the top's ``SYNCS`` before and after the entry reads.
     - minor
     - The motivation says so, and the integration notes give the ``SYNCS``
       check as the workaround for release 1.2 parts.
     - integration notes, section Metal-only fixes
   * - R6
     - The patch touches ``tone_partition`` too, and ``coef_update`` already
       names the updater's 32-bit word there.
     - minor
     - Both files are patched, and the bit is ``coef_updated``.
     - ``eco/coef_updated.patch``

The reading found no fault in these cases: ``coef_write`` is registered after
the short-gap kill, so it marks exactly the writes that land, and chain and
init writes take the other path; set wins as for ``seq_error``; antenna
repair on metal alone; the ``base_layers`` item with no cell changed, and
goals of 0 cells added, removed, resized and moved; ``[frozen]`` clock_tree
with only the used flip-flop under ``except``; free clock loads; a buffer
that takes over one existing ``scan_en`` load keeps the net at 8;
equivalence with renamed registers; the chain trace through an inserted
spare; exact chain lengths in the scan shift simulation; fast-corner hold
of a new Q-to-SCD link; setup of the new register-to-register paths.

The reading did not trace the fanout of the tapped nets. The fix's script
counts every net that it taps on the release 1.2 database and stops if one
would pass 8 loads. Its counts are in the integration notes, section
Metal-only fixes.

Release 2.0: power recovery on a new base layout
------------------------------------------------

Release 2.0 is a new set of base masks that draws less power. It keeps
release 1.3's function at every port and register (the released RTL with
the short-gap and correction-update patches), lays the partition out again,
and folds release 1.3's metal fix into ordinary logic, so that the spare
field is whole again. Its goals are a workload power of at most 47.7 mW in
the partition and 207.0 mW for the block. The change was read once against
the requirements, the changed plan, the released RTL with both patches, the
benches, the flow scripts, the run records and the sign-off command's help,
by a reader who had no part in it. No sign-off power output was at hand, so
the reading's power figures are estimates from the typical Liberty files and
the RTL.

Status after the clean run of ``f76ec16`` (run record of release 2.0):
P1 is covered (38.70 mW against the 47.7 mW goal, 170.71 mW for the block
against 207.0 mW; the held correction is loaded on the group's first tone
in a good symbol instead of by a tag, because the tag's clear terms failed
the mutant bar). P2 is covered: the lockstep run passes and fails on its
three planted faults, the group compare dropped standing for the tag
compare. P3 holds: the active delays are ungated and sign-off's gating
checks pass. P4 is covered: the rule keeps the outline (56.04% expected)
and keeps release 1.0's outline on its placement (52.93%). P5 is covered:
the mean register latency of the views is 1.499 ns against 1.486 ns, and
flat timing passes in both modes. P6 is covered by the spare-field and scan
checks. P7, downsizing, was not made, since the goals were met without it.
P8 is covered by sign-off's ``frozen`` check of the kept top.

Two faults that the reading did not trace were found in the runs. Gated
registers with a reset kept their start values in two-state simulation,
because the synchronized reset can start low and then never falls (block
gate-level runs of r4); the gates now open during reset, and the lockstep
run starts from a power-on reset and has a planted fault for it. The gate
cell drove its leaves over long wires with a 0.7 ns slew, which put the
latest gated group 0.35 ns past the tree's estimate (skew 0.690 ns in r4);
each gate now drives its leaves through a buffer.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - Two of the four measures first planned would save nothing, because
       release 1.3 already gates the error path (``error_clk`` on
       ``error_active``) and the correction read registers (``coef_clk``),
       and enables each macro only when it is accessed. Gating the
       remaining enabled flip-flops (about 940) saves at most about 4.4 mW
       against the 5.37 mW that the partition's goal needs, while an
       estimated 13 to 16 mW goes to SRAM accesses that no measure reduced.
     - serious
     - Those two measures were dropped. One correction read per line and
       group was added: a register and a (line, group) tag per line,
       reloaded when the tag changes and cleared by a write to the entry
       that it holds, which cuts correction reads about 32-fold in every
       symbol. Release 1.3's power is split by kind, unit and symbol type
       first, and each measure states its expected saving before the run
       that tests it.
     - the split of release 1.3's sign-off power, the ``power_mw`` goals of
       ``tone_partition_power`` and ``symbol_aligner_power``
   * - P2
     - Nothing showed that release 1.3's function is kept. Equivalence is
       checked against release 2.0's own RTL, and the benches compare chain
       data only while its valid is asserted. Gating the chain node's
       answer register, which loads every cycle, would change
       ``up_rdata_out`` in cycles without ``up_valid_out`` and pass every
       check.
     - serious
     - Registers that load every cycle (the chain node's answer and hop
       registers) are not gated. A lockstep run drives release 1.3's and
       release 2.0's partition RTL with the same inputs and compares every
       output bit in every cycle in which the interface specification
       defines it. It must fail on two planted faults, a widened gate
       enable and a dropped tag compare.
     - the lockstep run and its planted faults
   * - P3
     - The active delays load on ``symbol_start``, whose enable comes from
       ``tin_valid`` and ``tin_sym`` at the end of the 3.5 ns input budget,
       on the partition's worst paths (+0.051 ns). A clock gate there ends
       the path at the gate's clock pin, earlier than the flip-flops' clock
       by the gate's delay and its subtree, and the gating check fails by
       tenths of a ns.
     - serious
     - The active delays stay ungated.
     - gating slack in sign-off of the routed partition,
       ``signoff run --early`` on the placed partition
   * - P4
     - The outline rule compared the utilization at first placement with
       52.5%. Placement comes before the clock tree and repair (release 1.0
       read 48.3% placed and 52.9% final), so the rule would shrink the
       outline even for unchanged RTL, and a core sized from the placed
       area would end near 58%.
     - serious
     - The decision and any new height use the placed cell area, spares
       included, times release 1.0's growth from placement to final (about
       1.095).
     - ``make floorplan-final`` on release 2.0 near 53%, and the rule
       applied to release 1.3's placement, which must keep release 1.0's
       outline
   * - P5
     - Where the outline and the top's layout stay, the top's partition
       clock pins are balanced to the partition's mean register latency of
       1.48 ns. A tree rebuilt for power moves that latency and shifts every
       path between the levels, against margins of +0.289 ns setup and
       +0.103 ns hold at the top and +0.057 ns flat.
     - serious
     - In that case the partition's mean register latency is a tree target
       of 1.48 ns within 0.05 ns. A top laid out again is balanced to the
       new latency by its release scripts.
     - ``make flat-timing`` in both modes, top sign-off with the release 2.0
       partition views
   * - P6
     - Islands placed before global placement would be taken up by the
       release scan scripts. Scan replacement wires SCE and SCD of every
       scan cell, and stitching stops at a flip-flop whose clock is on a
       tie net.
     - minor
     - The islands are placed after scan replacement, and the scan scripts
       and buffer removal leave ``spare_*`` alone.
     - ``make ci-place``, the scan and spare-field checks on the placed
       partition, ``make spare-scan-faults``
   * - P7
     - The flow's timer is 0.06 to 0.18 ns more optimistic than sign-off,
       and SRAM inputs driven by the smallest buffer failed slew in the
       release runs, so downsizing to zero slack in the flow would miss at
       sign-off.
     - minor
     - Downsizing is judged with sign-off's parasitics and within the slew
       and capacitance margins. SRAM input drivers and clock nets are left
       out unless their slew check passes, and hold is repaired after.
     - sign-off timing and electrical checks after the sizing step
   * - P8
     - Where the top stays, its release 2.0 database is an identical copy of
       release 1.3's, which the sign-off command will not compare with
       itself.
     - minor
     - The top's ``[frozen]`` start is the DEF of release 1.3's top.
     - ``signoff run --only frozen`` on ``symbol_aligner_power``

The reading found no fault in the state of the gated groups after reset
(each load condition is qualified by a bit that reset clears), the values
that they hold, resets of one domain, init and chain accesses with gated
registers, scan shift with ``scan_en`` opening every gate, fanout on gate
outputs and enables, the mutant bar for enable terms, and coverage. Nor did
it find one in the target arithmetic (4 x 47.7 + 15.9 = 206.7 mW), the power
goals and a ``[frozen]`` table of ports and pin order against a new layout,
the skew, insertion, offset, hold-cell and IR budgets, or folding release
1.3's fix into logic.

The reading did not trace the real power split and the length of the
workload, the new tree's latency, skew, gate positions and gating slack, how
the tree builder balances gated subtrees, whether repair uses up free reset
loads, the mutants drawn on the new RTL, the top's own power after a new
layout, or the effect of the floorplan steps on the islands. These wait for
release 2.0's first runs. Accumulating the error sums in registers a group
at a time was considered and not taken, because under a short gap it drops
a whole group's terms where release 1.3 drops only the late ones.

Release 2.1: broadcast writes and LINES
---------------------------------------

Release 2.1 mends two faults of release 2.0 without a new layout of the
partition. A partition holds one broadcast of each kind until it can serve
it, and a second broadcast replaced the first, so broadcast writes answered
at once were lost during a symbol and during init. The block's ``LINES`` did
not reach the partitions. The first plan sent a ring broadcast as four
answered partition writes, P0 first. It was read against the requirements
and the changed specifications by a reader who had no part in it and who
worked the cases in a directed simulation of the release 2.1 RTL of that
plan (B1 to B10). The plan was changed after the reading, as the table says,
and the changed plan was read again in the same way by a second reader
(N1 to N6). The bench found one more fault after that (N7).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - Four partition writes land one after another, and a bank write is
       served only at a free cycle of a gap. P1 to P3 needed the gap to last
       9, 20 and 33 cycles more than P0. A write that came near the end of a
       2,560-cycle gap before a window's last sync symbol landed in P0 and P1
       before the update and in P2 and P3 after it, which then overwrote
       their update of ``C[0][0]``.
     - serious
     - The broadcast goes down the chain as one broadcast again, which
       reaches P0 to P3 on four successive edges, and is followed by an
       answered read of each partition, which that partition serves only
       after the broadcast. Partitions still serve it in their own first
       free cycles, so it lands in two gaps when their ``CTRL`` differ or
       when it reaches P0 in the last three free cycles of a gap, as in
       every release (N3). The interface specification says so.
     - bench runs ``chain`` and ``resets_alone``
   * - B2
     - Loop accesses could go between the four writes, so a loop write of
       ``DELAY_PENDING`` and a broadcast to the same register landed in an
       order that the text did not give.
     - minor
     - With one broadcast, each partition takes the loop's write and the
       broadcast in the order in which they left the top.
     - Register space
   * - B3
     - A ring reset reaches the core through two flip-flops, so a write of
       the sequence could still leave after the reset, against the text.
     - minor
     - The broadcast leaves once. A ring reset after that lets it land in
       every partition and drops only the reads and the answer.
     - Register space
   * - B4
     - The short-gap table held at ``LINES`` = 8 only. At 6, a gap of 0
       also drops the tone-4093 sums of lines 3 to 5, and the lines that
       keep their correction are G + ``LINES`` - 17 and G + ``LINES`` - 16.
     - minor
     - The table gives the dropped lines as formulas in G and ``LINES``,
       measured at both values in 40 directed cases of the partition.
     - Short gap
   * - B5
     - Register broadcasts written one partition at a time spread over 24
       cycles or more, so a ``CTRL`` write about 20 cycles before a sync
       symbol's start reached P0 and P1 in time and P2 and P3 not.
     - minor
     - Fixed by B1's change: a broadcast reaches the partitions on four
       successive edges, as before release 2.1.
     - Register space
   * - B6
     - A ``WINDOW`` write cut by a ring reset before its copy has left the
       top leaves the top's W written and the partitions' not.
     - minor
     - A ring reset lets a decoded ``WINDOW`` write finish with its copy
       and the reads that follow it (N1).
     - Register space
   * - B7
     - A bank access, and now a broadcast bank write, waits for a gap with
       enough free cycles. A stream of short gaps keeps it unanswered, the
       ring answers busy and the loop waits.
     - minor
     - No change, since a bank access always waited so. The text says so.
     - Service of requests
   * - B8
     - "No partition holds two requests" was false: during init P0 held the
       ``TT_WORD0`` broadcast and a partition write together.
     - minor
     - It now says two answered requests, and that a held broadcast is
       served before a held request of its kind.
     - Partition chain
   * - B9
     - ``ID`` is the same in releases 2.0 and 2.1, so software cannot tell
       whether a broadcast's answer means that every partition has it.
     - minor
     - No change. A release field is a new register function, which this
       release does not add. It is listed in the README.
     - none
   * - B10
     - After a ring reset that meets a held bank access, the first request
       waits up to a symbol for its answer, while the resets table calls
       edge 5 normal operation.
     - minor
     - No change, as in every release. It is listed in the README.
     - none

Status after the clean run of ``02f4c70`` (run record of release 2.1): B1
to B8 and N1 to N7 are covered by the bench's ``chain``, ``resets_alone``
and ``resets_min`` runs, the ``LINES`` = 6 run and the interface
specification, and the release 2.1 top ends in SIGNOFF PASS. B9 and B10
stay open and are listed in the README.

The reading found no fault in back-to-back broadcasts in a symbol or during
init, two writes of table word 0 during init, a table word 0 write followed
by a partition write during init, a ``WINDOW`` write during init, a core
reset in the middle of a broadcast, the sequencer's broadcasts beside a
held bank write, answers meeting on the chain, deadlock, and ``LINES`` = 6
at the ports (``ID``, ``LINE_EN``, the loop's 24 lines, the unmapped
addresses of lines 6 and 7 and the loop's start 13 cycles after the last
capture). It did not read the netlist ECO or the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - N1
     - A ring reset in the cycle in which a broadcast left the top, or while
       its first read waited behind a loop access, sent the bridge to idle
       without the reads. The next broadcast then replaced the first in
       every partition, and ``C[0][5]`` kept its old value.
     - serious
     - A ring reset lets a started broadcast, a write of table word 0 and a
       decoded ``WINDOW`` write finish with their reads, unanswered. A new
       ring request waits for that.
     - Register space, Resets
   * - N2
     - The same cut after a write of table word 0 during init let a
       ``WINDOW`` copy replace ``TT_WORD0`` in every partition, so tones 0
       to 15 took wrong reference codes.
     - serious
     - Fixed with N1.
     - Register space
   * - N3
     - A held bank broadcast landed in different gaps in partitions whose
       ``CTRL`` differ, since each serves it in its own first free cycle
       (G - 12, G - 16 or G - 18 of them after a data, accumulating or
       updating symbol).
     - minor
     - The text says so, and that the write is answered in the first gap in
       which P3's read is served.
     - Register space
   * - N4
     - At ``LINES`` = 6 a broadcast to a bank address of line 6 or 7, which
       the partitions ignore, was followed by a bank read that waited for a
       gap.
     - minor
     - The read is a bank read only for a bank address of a line below
       ``LINES``, the partition's own test.
     - Register space
   * - N5
     - "A table write takes effect from the next fetch of that word" is
       false for word 0, which each partition takes when it serves the
       ``TT_WORD0`` broadcast, within a symbol if one is running.
     - minor
     - The text says so.
     - Tone-table sequencer
   * - N6
     - The loop's accesses can go between a broadcast and its reads.
     - minor
     - The text says so, and that each partition takes them in the order in
       which they left the top.
     - Register space
   * - N7
     - Found by the bench after N1's fix, not by the reading. When a
       sequence that a ring reset cut ended after the ring was back, the
       top answered the ring's next request done without carrying it out,
       so a second broadcast of ``STEP`` was lost in every partition.
     - serious
     - A cut sequence is marked in the held answer's error bit and ends
       without an answer. The next request is then taken as new.
     - bench run ``resets_min`` (a ring reset swept over a broadcast and a
       write of table word 0)

The second reading found no fault in the broadcast's four successive edges,
the split in the last three free cycles of a gap, back-to-back broadcasts,
writes of table word 0 before and after broadcast writes during init,
``WINDOW`` during init and in a symbol, ``TT_NEXT`` beside a held broadcast,
side effects of the reads (none), a core reset while a read waits, a ring
reset while a read is on the chain, starvation, deadlock and ``LINES`` = 6.
The reader's directed cases were run again on the final release 2.1 RTL and
all pass, N1, N2 and N4 among them. They are not part of the project; the
bench's ``chain``, ``resets_alone`` and ``resets_min`` runs and the
``LINES`` = 6 run stand for them.
