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
