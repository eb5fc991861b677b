Symbol aligner interface
========================

This note gives what is seen at the ports and registers of ``symbol_aligner``
and of its partition ``tone_partition``. It is written to be verified from:
every number and rule that a testbench needs is stated here once. The plan,
floorplan and budgets are in the symbol aligner specification.

Conventions
-----------

* All tone and chain traffic is on ``clk_core``. A value is sampled on the
  rising edge. "Cycle n" is the clock period that ends with edge n.
* Signed values are two's complement. ``{a, b}`` is concatenation, MSB first.
* ``sat_n(x)`` clamps x to the signed range of n bits. ``x >>> k`` is an
  arithmetic shift right (floor).
* ``LINES`` is the number of interleaved lines per partition, a parameter of
  both levels with the default 8. It is even. The block carries
  ``4 * LINES`` lines, and the global line number of line l of partition p is
  ``g = p * LINES + l``.
* Register fields not listed read as 0 and ignore writes.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - port
     - dir
     - bits
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - 141.312 MHz core clock (50 ns in scan shift)
   * - ``clk_ring``
     - in
     - 1
     -
     - 20 MHz control-plane clock, asynchronous
   * - ``clk_afe``
     - in
     - 1
     -
     - 35.328 MHz +/-200 ppm sample clock, asynchronous
   * - ``rst_core_n``, ``rst_ring_n``, ``rst_afe_n``
     - in
     - 1 each
     - async
     - domain resets, active low (see Resets)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable, timed in shift (see Scan)
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10 each
     - see Scan
     - chains 0 to 7 on ``clk_core``, 8 on ``clk_ring``, 9 on ``clk_afe``
   * - ``tin<p>_valid``, ``tin<p>_sym``, ``tin<p>_line[2:0]``,
       ``tin<p>_tone[11:0]``, ``tin<p>_re[15:0]``, ``tin<p>_im[15:0]``
     - in
     - 49 each
     - ``clk_core``
     - tone input of partition p (p = 0 to 3)
   * - ``tout<p>_valid``, ``tout<p>_line[2:0]``, ``tout<p>_tone[11:0]``,
       ``tout<p>_re[15:0]``, ``tout<p>_im[15:0]``
     - out
     - 48 each
     - ``clk_core``
     - tone output of partition p
   * - ``sf_strobe``
     - in
     - 1
     - ``clk_core``
     - marks the first tone of a sync symbol
   * - ``ring_id[3:0]``
     - in
     - 4
     - ``clk_ring``
     - node number of this block on the ring (a strap)
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - 65
     - ``clk_ring``
     - ring frame from the previous node
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - 65
     - ``clk_ring``
     - ring frame to the next node
   * - ``nco_valid``, ``nco_word[23:0]``
     - out
     - 25
     - ``clk_afe``
     - NCO correction word to the sample-clock synthesizer
   * - ``nco_ready``
     - in
     - 1
     - ``clk_afe``
     - the synthesizer takes the word

In the RTL ``scan_out`` is tied low, ``u_part0`` takes ``scan_in[7:0]`` and
each other partition takes the ``scan_out`` of the one above. The flow
stitches the chains, and from then on ``scan_out[i]`` follows the lockup
latch or the last flip-flop of chain i.

Tone stream
-----------

Each partition takes one tone per cycle in tone-major order with the lines
interleaved fastest. A symbol is ``LINES * 4096`` contiguous valid cycles.
Its first cycle has ``tin_sym`` high and carries line 0 of tone 0, and cycle
n of the symbol carries line ``n mod LINES`` of tone ``n / LINES``. There is no
backpressure. Between symbols ``tin_valid`` is low, and the upstream FFT
leaves ``35328 - LINES * 4096`` idle cycles there (2,560 at ``LINES`` = 8).
The four partitions' streams arrive aligned, tone for tone.

A tone that the input register captures at edge k writes its sum at edge
k + 17 (Error accumulator) and, when it updates its group's correction, the
correction at edge k + 19 (Sign-LMS updater). Its output leaves at edge
k + 12, so the last writes of a symbol land up to seven cycles after its last
output. With a gap of 16 or more cycles every write of a symbol lands
before the next symbol's first bank access. A shorter gap is defined below.

Latency
~~~~~~~

A tone that the input register captures at edge k is in the output register
after edge k + 12, with its own ``line`` and ``tone``, for every line, tone and
symbol. At the ports, a tone driven onto ``tin<p>_*`` before edge k appears on
``tout<p>_*`` after edge k + 12. ``tout_valid`` is high for exactly the
accepted tones, and low in every other cycle.

Accepted tones
~~~~~~~~~~~~~~

After a core reset a partition first runs its init sequence (Init) and
drops every tone until it is done. From then on it drops tones until a cycle
with ``tin_valid`` and ``tin_sym`` both high, and accepts that tone and every
later valid tone. A dropped tone gives no output.

Sequence check
~~~~~~~~~~~~~~

The input stage tracks the expected line and tone of the current symbol. A
*break* is any of these, seen on an accepted cycle:

* a valid tone whose ``line`` and ``tone`` are not the expected ones
  (a ``tin_sym`` tone must be line 0 of tone 0)
* a valid tone without ``tin_sym`` outside a symbol
* a cycle without ``tin_valid`` inside a symbol
* ``tin_sym`` inside a symbol
* a line number of ``LINES`` or more

A break sets the sticky bit ``STATUS.seq_error`` and marks the symbol broken
until the next ``tin_sym``. Each later break sets ``seq_error`` again. After a
gap, every later tone of the symbol is outside a symbol and so is a break. A
valid tone without ``tin_sym`` after a good symbol has ended sets
``seq_error`` but breaks no symbol. The writes of the symbol that has ended
still land, unless a short gap drops them. A short gap (below) sets the bit
too, but breaks neither symbol. A ``tin_sym`` tone that is line 0 of tone 0
starts a good symbol, even right after a break.

In a broken symbol every tone is still rotated, corrected and output, but no
accumulator or updater bank write of the symbol lands after edge x + 1, where
x is the edge at which the input register captures the break. This includes
writes of tones that entered before the break. Sums and corrections written at
edge x + 1 or earlier keep their new values. The output value of a tone whose
line is ``LINES`` or more is not defined.

Short gap
~~~~~~~~~

Release 1.0 (commit ``ff48a6e``) required at least 16 idle cycles between
symbols. With fewer it left the outputs and the earlier symbol's last
corrections undefined, and it did not detect the case. Release 1.1 defines it
as follows.

A *short gap* is a start (an accepted ``tin_sym`` tone) that the input
register captures fewer than 16 cycles after the last tone of a good symbol,
whether those cycles are idle or carry tones outside a symbol. With that last
tone captured at edge a and G such cycles (0 to 15) after it, the start is
captured at edge b = a + G + 1. A short gap:

* sets ``STATUS.seq_error`` at edge b + 1, whatever the earlier symbol's class
  and ``CTRL``, so also after a data symbol and with ``acc_en`` at 0
* drops every bank write of the earlier symbol that would land after edge
  b + 1. The writes that land at edge b + 1 or earlier keep their values
* leaves the new symbol as it is. A ``tin_sym`` on line 0 of tone 0 starts a
  good symbol, which is processed exactly as after a long gap, and any other
  ``tin_sym`` is a break of the new symbol as before. Every accepted tone is
  output, with its latency of 12 edges

Count the earlier symbol's tones back from its last one, so that the tone of
line l and tone k is d = LINES (4095 - k) + (LINES - 1 - l) places before it.
Its sum write lands exactly when d >= 15 - G, and its correction write exactly
when d >= 17 - G. Only group 127 is written by dropped writes, and the
writes that a short gap drops are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - write of the earlier symbol
     - lines dropped
   * - sum of tone 4095 (a term, or the clear of an update)
     - G + LINES - 15 to LINES - 1
   * - sum of tone 4094
     - G + 2 LINES - 15 to LINES - 1
   * - sum of tone 4093
     - G + 3 LINES - 15 to LINES - 1
   * - correction update of tone 4095
     - G + LINES - 17 to LINES - 1

A range that starts below 0 covers every line, and one that starts at
``LINES`` or more is empty. Terms of tone 4093 are dropped only at ``LINES``
= 6 with G of 2 or less.

Afterwards, for each line l of group 127:

* ``ESUM[l][127]`` holds the line's last sum write that landed, which is the
  sum through the tone of that write (tone 4092 at the earliest), or 0 when
  it was the clear of an update.
* ``C[l][127]`` holds the updated correction when its write landed, and
  otherwise the correction that the earlier symbol used. A correction that
  lands always has its sum clear landed too. Lines G + LINES - 17 and
  G + LINES - 16 (those from 0 to LINES - 1) have their sum cleared but keep
  their correction, so that group skips one update.
* An update that landed applies from the new symbol on.

The top's window count goes on as usual, with the earlier symbol counted in
its window. A term dropped from a sync symbol that is not the last of its
window is missing from that window's sum, and the next sync symbol of the
window adds to the sum as it stands. The first sync symbol of the next window
starts every sum from zero, so a sum that kept its value because its clear
was dropped does not carry over. With ``lms_en`` at 0 the dropped terms are
missing from the running sums.

A start after a broken symbol is no short gap, whatever the gap. It sets no
error bit unless it is a break itself, and drops no write, because the break
has already stopped the broken symbol's writes. A gap of 16 or more
cycles, and a start after a broken symbol, behave exactly as in release 1.0.

A symbol that has no bank write pending, a data symbol or any symbol with
``acc_en`` at 0, leaves G - 12 cycles in an idle gap of 13 to 15 in which no
accepted tone is in c0 to c12, and a bank access that waits for the gap is
served there (Service of requests). After a sync symbol with ``acc_en`` at 1
the accumulator holds the earlier symbol's tones until the new symbol's first
tone has entered, so a waiting bank access is served only after the new
symbol.

The new symbol loads the pending delays at its start as after a long gap. The
pilot loop starts when partition 0's input reaches tone
``LOOP_PILOT_TONE + 5``, whatever the gap. A loop that has not finished at a
short gap, which needs a pilot tone near the end of the symbol, writes the
remaining ``DELAY_PENDING`` registers after the start, and those apply from
the symbol after (Delay registers).

Datapath
~~~~~~~~

For an accepted tone of line l, tone k, input ``x = tin_re + j tin_im``:

1. Phase. ``P = k * D[l]``, the product of the unsigned 12-bit tone index
   and the signed 24-bit active delay of the line, taken as a 36-bit signed
   number. The phase is ``p = P[23:8]``, 16 bits, one turn being 65,536.
2. Rotation. With ``i = p[13:6]`` and the quarter-wave table
   ``S[i] = round(32767 * sin((2 i + 1) * pi / 1024))`` (round half away from
   zero, i = 0 to 255), the rotation ``w = w_re + j w_im`` is:

   ============ =========== ===========
   ``p[15:14]`` ``w_re``    ``w_im``
   ============ =========== ===========
   0            S[255 - i]  S[i]
   1            -S[i]       S[255 - i]
   2            -S[255 - i] -S[i]
   3            S[i]        -S[255 - i]
   ============ =========== ===========

   This is ``32767 * exp(j 2 pi (p[15:6] + 1/2) / 1024)`` to within the
   rounding of S.
3. Rotated input. ``u = sat_16((x * w + 2^14) >>> 15)`` on each component,
   where ``x * w`` is the exact complex product
   (``x_re w_re - x_im w_im``, ``x_re w_im + x_im w_re``).
4. Correction. ``y = sat_16((u * c + 2^13) >>> 14)`` on each component, where
   c is the correction entry ``C[l][k / 32]`` (16-bit signed components, 1.0
   being 16384) that a bank read at stage c6 of the tone returns. In a good
   symbol this is its value when the symbol's first tone reads the bank.
5. Output. ``tout_re = y_re``, ``tout_im = y_im``.

Multiplying by the rotation before the correction lets the error term use
the signs of u, so the sign-LMS step follows the correction's own error for a
correction of any phase.

Reference points
~~~~~~~~~~~~~~~~

The tone table gives each tone a 2-bit quadrant code q. Its reference point
is ``r = A * (d_re + j d_im)`` with A the register ``AMP``:

====== ====== ======
code q d_re   d_im
====== ====== ======
0      +1     +1
1      -1     +1
2      -1     -1
3      +1     -1
====== ====== ======

Each partition holds three table words: ``TT_WORD0`` (tones 0 to 15), the
current word and the next word. Tone k of a symbol takes its code from bits
``[2 (k mod 16) + 1 : 2 (k mod 16)]`` of ``TT_WORD0`` for k < 16, and of the
current word otherwise. The current word is loaded from the next word when
line 0 of a tone k with ``k mod 16 = 0`` and k > 0 is accepted. The top writes
``TT_NEXT`` of every partition with table word w + 1 while partition 0's
input is in word w (Tone-table sequencer), and writes ``TT_WORD0`` whenever
table word 0 is written.

Error accumulator
~~~~~~~~~~~~~~~~~

The accumulator runs on the tones of a good *sync symbol* while
``CTRL.acc_en`` is 1. A symbol is a sync symbol when its class, taken from
the pending sync code (Sync codes), has bit 2 set. For each such tone of line l and tone k, in group
``g = k / 32``:

* ``e = y - r`` (17 bits a component)
* ``s_re = e_re * su_re + e_im * su_im`` and ``s_im = e_im * su_re - e_re * su_im``,
  where ``su_re`` is +1 when ``u_re >= 0`` and -1 otherwise, and ``su_im``
  likewise from ``u_im``. This is ``e * conj(sgn(u))``.
* ``t = clip((s + 7 + (s >= 0)) >>> 4, T)`` on each component, with
  ``T = 1023 >> W``. The shift divides by 16 and rounds half away from zero, so
  the rounding has no bias for errors of either sign, and small errors keep
  their resolution at every W. The clip to ``[-T, T]`` bounds a full window of
  ``32 * 2^W`` terms to 32,736, so the 16-bit sum of a window never saturates
  and its sign is exact.
* ``ESUM[l][g] = sat_16(base + t)`` on each component, where base is 0 on the
  first tone of the group (``k mod 32 = 0``) in the first sync symbol of a
  window, and the stored sum otherwise.

A window is ``2^W`` sync symbols. W is the top's ``WINDOW`` register, and each
partition holds a copy (``WINDOW`` at 0x008) that the top writes by broadcast
whenever its own is written. The top marks the first and last sync symbol of
each window in the sync code. A sum that software has written over the chain
can still reach a rail, so the sum saturates.

Sign-LMS updater
~~~~~~~~~~~~~~~~

In the last sync symbol of a window, with ``CTRL.lms_en`` also 1, the last
tone of each group (``k mod 32 = 31``) updates the group's correction from the
new sum ``E`` that the tone has just formed:

* ``C[l][g] = sat_16(c - (sgn(E_re) + j sgn(E_im)) * (16384 >> STEP))``
  on each component, where sgn is -1, 0 or +1 and c is the correction that
  the tone used
* ``ESUM[l][g] = 0``

The new correction applies from the next symbol. With ``lms_en`` 0 the sums
keep accumulating in every window and are not cleared at its end.

Pilot capture
~~~~~~~~~~~~~

When an accepted tone's index equals ``PILOT_TONE``, its output y is written
into ``PILOT[l]`` as ``{y_re, y_im}`` in the cycle in which it enters the
output register, and ``PILOT_FRESH[l]`` is set. A chain read of ``PILOT[l]``
returns the value and clears ``PILOT_FRESH[l]``. A capture and a read in the
same cycle return the old value and leave the flag set.

Delay registers
~~~~~~~~~~~~~~~

``DELAY_PENDING[l]`` is written over the chain. When a tone with ``tin_sym``
is accepted, every line's active delay ``D[l]`` is loaded from its pending
register in the same edge, so the whole symbol uses one delay a line. A
pending write that is taken in that very cycle applies from the symbol after.

Init
~~~~

After ``rst_core_n`` is released, each partition writes ``C = 16384 + 0j`` and
``ESUM = 0`` into every entry in 256 cycles, then sets ``STATUS.init_done``.
Until then it drops tones and holds every chain access that reaches it,
without an answer. Counting edge 1 as the first ``clk_core`` edge at which the
partition's reset synchronizer takes ``rst_core_n`` high, ``init_done`` is set
at edge 259, and the first start accepted is the one captured at edge 260.
Register values after reset are 0 unless a table says otherwise.

The tone table is not initialized. It keeps its words through a core reset,
and ``TT_WORD0`` returns to 0, so software writes table word 0 again.

Partition ports
---------------

``tone_partition`` has the tone ports above without the ``<p>`` (``tin_*`` on
its west edge, ``tout_*`` on its east edge) and these:

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 52

   * - port
     - dir
     - edge
     - function
   * - ``clk_core``, ``rst_core_n``
     - in
     - north, middle
     - clock, raw core reset (the partition has its own synchronizer)
   * - ``test_mode``, ``scan_en``
     - in
     - north, middle
     - as at the top
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - north, south
     - this partition's segment of chains 0 to 7
   * - ``dn_valid_in``, ``dn_write_in``, ``dn_bcast_in``, ``dn_hops_in[1:0]``,
       ``dn_addr_in[11:0]``, ``dn_wdata_in[31:0]``, ``dn_sync_in[2:0]``
     - in
     - north
     - chain request and sync code from above
   * - ``dn_*_out`` (same fields)
     - out
     - south
     - to the partition below
   * - ``up_valid_in``, ``up_rdata_in[31:0]``
     - in
     - south
     - answers from below
   * - ``up_valid_out``, ``up_rdata_out[31:0]``
     - out
     - north
     - answers towards the top
   * - ``pos_valid``, ``pos_sym``, ``pos_tone[11:0]``
     - out
     - north
     - copy of the input register: an accepted tone, its ``tin_sym`` and its
       tone index

Partition chain
---------------

The chain runs on ``clk_core`` with one register a hop. Every ``dn_*_out`` and
``up_*_out`` of a partition is driven from a register, so a request that the
top drives out at edge n is in P0's chain register at edge n + 1 and in P3's
at edge n + 4.

* A request (``dn_valid``) with ``dn_bcast`` 0 and ``dn_hops`` 0 is taken by
  this partition. With ``dn_hops`` non-zero it is passed on with ``dn_hops``
  less one.
* A request with ``dn_bcast`` 1 is a write. Every partition takes it and
  passes it on. A broadcast is never answered. A partition holds one
  broadcast register write and one broadcast bank write, each until it is
  served (Service of requests), and a broadcast that arrives while one of its
  kind is held replaces it. The top therefore follows every broadcast that a
  ring access causes with an answered read of each partition (Register
  space).
* Every other request, read or write, is answered once by the partition that
  takes it with a one-cycle ``up_valid`` and ``up_rdata`` (the read value, or 0
  for a write). Answers from below are passed up with one register a hop.
* The master keeps at most one answered request outstanding, so answers never
  meet and no partition holds two answered requests.
* ``dn_sync`` is a separate one-cycle code that every partition takes and
  passes on. Bit 2 means a sync symbol, bit 1 the first and bit 0 the last of a
  window. A code with bit 2 clear is ignored.

Sync codes
~~~~~~~~~~

A partition keeps a pending sync code. The code is loaded when ``dn_sync_in``
with bit 2 set arrives. When the first tone of a symbol (an accepted
``tin_sym``) passes stage c8 of the pipeline, eight edges after its input
edge, the symbol takes the pending code as its class and the pending code is
cleared. A code that arrives on the edge at which a symbol takes its class is
kept for the next symbol. The top sends the code two edges after partition 0's
input edge of the first tone (Superframe counter), so it reaches P3 five edges
after that edge, ahead of stage c8.

Service of requests
~~~~~~~~~~~~~~~~~~~

* Register accesses are served when the request arrives.
* A bank access (``C`` or ``ESUM``) is served only in a cycle in which no
  accepted tone is in the pipeline, the accumulator or the updater, and no bank
  write of either is pending. In a symbol this is the gap after its last tone.
  The access sees every write of the symbol before it, and a write lands before
  any tone accepted after it was served.
* Any access is held without an answer until init is done.
* A bank access waits for such a cycle however long it takes. Meanwhile the
  ring node answers busy to every later request, and the pilot loop waits.
* A held broadcast is served before a held request of the same kind
  (register or bank).

Partition registers
~~~~~~~~~~~~~~~~~~~

Addresses are ``dn_addr`` values.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``acc_en``, [1] ``lms_en``
   * - 0x001
     - ``STEP``
     - RW
     - [3:0] LMS step, mu = 2^-STEP
   * - 0x002
     - ``AMP``
     - RW
     - [14:0] A, the reference amplitude
   * - 0x003
     - ``PILOT_TONE``
     - RW
     - [11:0] pilot tone index
   * - 0x004
     - ``STATUS``
     - R, W1C
     - [0] ``init_done`` (R), [1] ``seq_error`` (sticky, write 1 to clear),
       [2] ``coef_updated`` (sticky, write 1 to clear, release 1.3)
   * - 0x005
     - ``PILOT_FRESH``
     - R
     - [LINES-1:0] a capture since the last read
   * - 0x006
     - ``TT_WORD0``
     - RW
     - table word 0
   * - 0x007
     - ``TT_NEXT``
     - RW
     - next table word
   * - 0x008
     - ``WINDOW``
     - RW
     - [2:0] W, written by the top's broadcast
   * - 0x010 + l
     - ``DELAY_PENDING[l]``
     - RW
     - [23:0] delay of line l from the next symbol
   * - 0x018 + l
     - ``DELAY_ACTIVE[l]``
     - R
     - [23:0] delay in use
   * - 0x020 + l
     - ``PILOT[l]``
     - R
     - ``{y_re, y_im}`` of the last pilot capture; a read clears the flag
   * - 0x800 + 128 l + g
     - ``C[l][g]``
     - RW
     - ``{c_re, c_im}``, bank access
   * - 0xC00 + 128 l + g
     - ``ESUM[l][g]``
     - RW
     - ``{sum_re, sum_im}``, bank access

Unmapped addresses read 0. Addresses with l of ``LINES`` or more are unmapped.

Correction-update flag
^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 adds ``STATUS.coef_updated`` (bit 2), so that software can tell
whether a read of many ``C`` entries straddled an update. The bit is set:

* at the edge at which a correction write of the updater lands, which is edge
  k + 19 for a tone captured at edge k. A write that a short gap or a break
  drops sets nothing.
* at every edge while init runs, so the first access after a core reset
  reads it set.

A write of 1 to bit 2 of ``STATUS`` clears it at the edge after the request
is taken. When the clear and a landing correction write fall on the same
edge, the bit is set. Reset holds it at 0. Chain and broadcast writes of
``C`` and every ``ESUM`` write leave it as it is. The bit is read only at
bit 2 of this partition's own ``STATUS``, and answers of other partitions
that pass through on the chain keep their own bit 2.

Software reads a consistent set of corrections with this sequence:

1. Write ``0x4`` to ``STATUS``.
2. Read the ``C`` entries.
3. Read ``STATUS``. If bit 2 is set, an update landed during the reads, so
   the sequence is repeated.

Release 1.2 parts (and releases 1.0 and 1.1) read bit 2 as 0. For them the
integration notes give the workaround, which reads the top's ``SYNCS``
before and after the entry reads and repeats them when it has changed.

Bank layout
~~~~~~~~~~~

Each partition holds four 256 x 64 macros. Corrections of even lines are in
coefficient bank 0 and of odd lines in bank 1, and the error banks follow the
same rule. Entry ``[l][g]`` is at word ``{l[2:1], g[6:1]}``, in bits [31:0] when
``g[0]`` is 0 and [63:32] when it is 1, as ``{re, im}``. Every write of one
entry uses the macro's bit mask, so the other entry of the word is kept. Since lines alternate,
each bank is read at most every other cycle during a symbol. Every write of the
accumulator or updater lands an odd number of cycles after the read of the
same tone, in a cycle in which that bank has no read, and before the next read
of the same entry ``LINES`` cycles later.

Release 2.0: held corrections and clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 draws less power than release 1.3 with the same behaviour at
every port and register. No port, address, field, latency, reset value or
reset length changes, and the testbenches of release 1.3 pass unchanged. Two
things change inside the partition.

In a good symbol the tones of line l in group g follow one another every
``LINES`` cycles and all use ``C[l][g]``, and nothing writes that entry
between the first of them and the last, because the updater writes it only
after the group's last tone and a chain or init access waits for a gap, which
breaks the symbol. Release 2.0 therefore reads the coefficient bank only for
the first tone of each line and group, keeps the word in a register of that
line and gives it to the other 31 tones at stage c7, where a bank read's data
would arrive. Any other tone reads the bank as in release 1.3, that is, a
tone outside a good symbol and a tone that reaches the bank read at c5 after
a break of its symbol or after a short gap behind it. Every tone therefore
takes the value that a bank read in its cycle returns, and the bank is read
once a line and group in a good symbol instead of 32 times. Chain accesses to
the banks are served and answered as before.

One case is not exact. A tone accepted outside a symbol (a valid tone
without ``tin_sym`` after a good symbol has ended) can have its bank read in
the same cycle as a correction write of that symbol in the same macro. This
needs a window's last sync symbol with ``lms_en`` at 1 and a tone in the 13
cycles after its last one. The write takes the macro, which then returns the
word of its previous read. Release 2.0 skips reads, so that word can come
from an earlier read than in release 1.3, and the two releases can give such
a tone different values. Such a tone is a break, and its value is not
defined.

Register groups of 8 or more bits that load rarely are clocked through a
clock gate of their own, whose enable is the group's load condition (the
``*_load`` signals of the RTL) and whose test enable is ``scan_en``. These
are the pending delays, the pilot registers, ``TT_WORD0``, ``TT_NEXT`` and the
current table word, the chain node's three request slots, the bank-access
request word and data, the init counter, ``AMP``, ``PILOT_TONE`` and the held
corrections. Each gated register holds exactly the values that it held with
an enable, every enable is 0 or 1 from reset on, and ``scan_en`` at 1 opens
every gate, as it opens the bank gates. The active delays stay on the free
clock. Each partition has 258 flip-flops more than in release 1.3 (the held
corrections and two pipeline bits), so its scan segments are longer, and
``scan_chains.txt`` gives their lengths.

Ring
----

Frames
~~~~~~

A frame is one 64-bit word with ``ring_*_valid``. The node forwards every
frame that is not a request for it, in order. A frame on ``ring_in_*`` at edge
n is on ``ring_out_*`` from edge n, so the next node takes it at edge n + 1.

=========== ======== ===============================================
bits        field    meaning
=========== ======== ===============================================
[63:60]     dst      node that the frame is for
[59:56]     src      node that sent it
[55:54]     kind     0 read request, 1 write request, 2 response, 3 unused
[53:52]     status   in responses: 0 done, 1 error, 2 busy
[51:48]     tag      copied into the response
[47:32]     addr     register address
[31:0]      data     write data, or read data in a response
=========== ======== ===============================================

A request (kind 0 or 1) with ``dst = ring_id`` is taken off the ring.

* When the node is idle it starts the access on ``clk_core``. When the access
  ends, the node sends one response frame with ``dst`` and ``src`` swapped,
  the request's ``tag`` and ``addr``, the status and the read data (0 for a
  write). It sends it in the first cycle in which it has no frame to forward.
* When the node already has an access in progress, or a response waiting to
  be sent, it answers at once with status busy, in the slot that the request
  left free. The request is not executed. A busy or error answer given at
  once takes that slot, and a waiting response goes in a later free cycle.
* A frame of kind 3 for this node is dropped.

A frame for another node, and a response, is forwarded unchanged.

Status error is returned for an unmapped address, for a read of the broadcast
region, for an access that meets a core reset, and for a request that
arrives in the two cycles after the node leaves a ring reset (Resets). The
data of a busy or error response is not defined.

Register space
~~~~~~~~~~~~~~

The register space is on ``clk_core``. Ring addresses:

=============== ====================================================
address         target
=============== ====================================================
0x0000 - 0x00FF top registers
0x1000 - 0x10FF tone table word 0 to 255
0x2000 - 0x207F loop state: word addr[6:1], bits [31:0] when addr[0] is 0
0x4000 - 0x7FFF partition addr[13:12], dn_addr = addr[11:0]
0x8000 - 0x8FFF broadcast write to all partitions, dn_addr = addr[11:0]
=============== ====================================================

A partition or broadcast access goes through the chain master. A broadcast
write goes down the chain as one broadcast, which reaches P0 to P3 on four
successive edges. Each partition then gets an answered read of its own, P0
first, each sent when the one before it is answered: a read of ``C[0][0]``
after a broadcast to a bank address of a line below ``LINES``, and of
``CTRL`` after any other. A partition serves the read only after the
broadcast (Service of requests), and the ring answers the write done when
P3's read is answered, so no broadcast can replace another in a partition.
Each partition serves a held bank broadcast in its own first free cycle, so
partitions whose ``CTRL`` differ, and a broadcast that reaches P0 in the last
three free cycles of a gap, can land it in different gaps. The write is
answered in the first gap in which P3's read is served, and a broadcast
during init after init. The pilot loop's accesses can go between the
broadcast and its reads, and each partition takes them in the order in which
they left the top. A ring reset lets a broadcast that the top has started
finish with its reads, unanswered, and the same holds for a decoded
``WINDOW`` write, so that the partitions' W follows the top's. Every other
address outside this table is unmapped.

Release 2.1 delivers broadcast writes this way, and the write of table word 0
(Tone-table sequencer). Earlier releases answer them when the broadcast leaves
the top, so that a second broadcast that reaches a partition before it has
served the first replaces it there, and their partitions keep ``LINES`` at 8
whatever the block's ``LINES``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - R
     - ``{16'h5341, 8'h01, 8'(LINES)}``
   * - 0x001
     - ``TOP_CTRL``
     - RW
     - [0] ``loop_en``, [1] ``nco_en``
   * - 0x002
     - ``WINDOW``
     - RW
     - [2:0] W; a write restarts the window at its first sync symbol and is
       copied to every partition's ``WINDOW`` as a broadcast write to 0x8008
       is, before it is answered
   * - 0x003
     - ``LOOP_PILOT_TONE``
     - RW
     - [11:0] pilot tone index, at most 4090
   * - 0x004
     - ``PILOT_REF``
     - RW
     - [1:0] quadrant code of the pilot's reference point
   * - 0x005
     - ``LOOP_GAIN``
     - RW
     - [3:0] ``kp``, [11:8] ``ki``, [20:16] ``nco_shift``
   * - 0x006
     - ``LINE_EN``
     - RW
     - [4 LINES - 1 : 0] lines whose loop runs
   * - 0x007
     - ``NCO_ACC``
     - RW
     - [23:0] the offset that the next NCO word carries
   * - 0x008
     - ``SYMBOLS``
     - R
     - symbols started at partition 0 since reset, modulo 2^32
   * - 0x009
     - ``SYNCS``
     - R
     - sync codes sent since reset, modulo 2^32
   * - 0x00A
     - ``TOP_STATUS``
     - R, W1C
     - [0] ``init_done`` (R), [1] ``strobe_error`` (sticky)
   * - 0x00B
     - ``NCO_COUNT``
     - R
     - NCO words that the afe side has loaded since the core reset, modulo
       2^32. A word offered before a core reset is not counted

Superframe counter
~~~~~~~~~~~~~~~~~~

The top registers ``sf_strobe`` on the same edge as the partitions' input
registers. When the registered strobe and partition 0's ``pos_sym`` are high
together, the counter sends the code ``{1, first, last}`` on ``dn_sync``,
where ``first`` is 1 when the window count is 0 and ``last`` when it is
``2^W - 1``, and then advances the window count (to 0 after the last). The
code leaves the top on the next edge. A strobe without ``pos_sym`` is ignored
and sets ``strobe_error``. ``SYMBOLS`` counts ``pos_sym``, ``SYNCS`` counts codes.

Tone-table sequencer
~~~~~~~~~~~~~~~~~~~~

When partition 0's ``pos`` shows the first accepted line of tone 16 w, for
w = 0 to 254, the top reads table word w + 1 and broadcasts it to ``TT_NEXT``.
A ring write of table word 0 also broadcasts the word to ``TT_WORD0``, and
it is answered as a broadcast write is, after each partition's read (Register
space), so during init only after init. The sequencer has priority over ring
accesses to the table, which wait for a free cycle. A table write takes
effect from the next fetch of that word, and a write of word 0 also in each
partition's ``TT_WORD0`` from the edge at which that partition serves the
broadcast, within a symbol if one is running.

Pilot loop
~~~~~~~~~~

With ``loop_en`` set, the loop runs once a symbol, when partition 0's ``pos``
shows the first accepted line of tone ``LOOP_PILOT_TONE + 5``. That is
4 ``LINES`` - 11 cycles after the symbol's last pilot capture. The loop waits
while a ring access to a partition is outstanding, and a trigger that comes
before the loop has finished is ignored. For each global line g with
``LINE_EN[g]`` set, in increasing g:

1. read ``PILOT[l]`` of partition p over the chain, giving y
2. ``e = y_re * d_im - y_im * d_re``, with d from ``PILOT_REF`` (18 bits).
   This is the pilot's phase lag, so a positive e calls for a larger delay
3. ``F[g] = sat_32(F[g] + (e << ki))``
4. ``Q[g] = sat_32(Q[g] + (e << kp) + F[g])``, using the new ``F[g]``
5. write ``Q[g][31:8]`` to ``DELAY_PENDING[l]`` of partition p

The loop state is word 2 g = ``{32'b0, F[g]}`` and word 2 g + 1 =
``{sext_32(e), Q[g]}`` of the 64 x 64 macro. After the last enabled line,
or, when none is enabled, once the loop has stepped through ``LINE_EN``, with
``nco_en`` set, ``NCO_ACC = sat_24(NCO_ACC + ((sum of F[g] over enabled lines) >>> nco_shift))``
and the new value is offered to ``clk_afe`` as the symbol's NCO word. A ring
write of ``NCO_ACC`` that lands while the loop is forming this sum wins,
because software sets an absolute offset: the symbol's addition is dropped
and its word carries the written value. A ring access to the loop state
waits while the loop runs and while the top's init runs. The top's init clears
all 64 words after reset.

NCO word
~~~~~~~~

``nco_word`` is the absolute frequency offset that the synthesizer applies,
a signed number in units of 2^-32 of the nominal 35.328 MHz, so a positive word
raises the sample rate. Each word replaces the previous one. A word transfers
on a ``clk_afe`` edge with ``nco_valid`` and ``nco_ready`` both high. Once
offered, ``nco_word`` and ``nco_valid`` stay unchanged until that edge, and
only a ``clk_afe`` reset removes them. A symbol's word is offered only when
the previous one has been taken and its handshake has returned to idle;
otherwise that symbol sends nothing and the next one carries the accumulated
value, so no correction is lost.

Crossings
---------

Each crossing is a four-phase level handshake with held data. The request
side holds its data unchanged while its request is high, and the data
registers have no reset.

* Ring to core: the ring node raises a request with the frame's address and
  data. The core side executes it once, holds the answer and raises its
  acknowledge. The ring side then drops the request, and the core side drops
  the acknowledge.
* Core to afe: the core raises a request with the NCO word. The afe side loads
  ``nco_word`` and raises ``nco_valid`` when ``nco_valid`` is low, and
  acknowledges. The request then falls, and so does the acknowledge.

Each handshake level is received through a two-flop synchronizer.

Resets
------

Each reset is asserted asynchronously in its own domain and released through a
two-flop synchronizer of that domain (bypassed in ``test_mode``). A domain
that keeps running sees another domain's reset only through a two-flop
synchronizer of its own, as a synchronous clear of its end of the shared
handshake, so a foreign reset never changes a flip-flop of a running domain
between its clock edges.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - reset
     - what it clears
     - other domains
     - minimum length
   * - ``rst_core_n``
     - all ``clk_core`` logic: register space, chain, partitions, loop,
       counters; the inits then run (256 cycles in the partitions, 64 at the
       top)
     - the ring node answers the access in progress with status error in
       the first free cycle. Once the reset has passed the node's
       synchronizer, a request that arrives before the release has passed the
       core's synchronizer and then the node's (two ``clk_core`` and two
       ``clk_ring`` edges) is answered at once with status error, in the slot
       that it left free. The afe side of the NCO handshake returns to
       idle, and an offered word stays until taken
     - 200 ns
   * - ``rst_ring_n``
     - the ring node and the ring side of its handshake; frames in the node
       are lost
     - the core side of the ring handshake returns to idle. An access that
       the chain master has already sent completes, and its answer is
       discarded, and a started broadcast, write of table word 0 or
       ``WINDOW`` write completes with its reads (Register space). A new
       ring request is taken only after that
     - 200 ns
   * - ``rst_afe_n``
     - ``nco_valid`` falls and the afe side of the handshake clears
     - the core side returns to idle; a word not yet loaded is dropped, and
       the next symbol's word carries the accumulated offset
     - 200 ns

The lengths are four periods of ``clk_ring``, the slowest clock in either
mode, so every foreign-reset synchronizer sees the reset for at least two
edges and each handshake end is idle before the other side leaves reset.
Resets may be asserted and released in any order and overlap. No port takes
a transfer while the logic behind it is in reset: the ring node forwards and
takes nothing while ``rst_ring_n`` is low and until its synchronizer has
released it, ``tout_valid`` is low while ``rst_core_n`` is low, and
``nco_valid`` is low while ``rst_afe_n`` is low.

Ring access after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We count ``clk_ring`` edges from edge 1, the first edge at which the ring's
reset synchronizer takes ``rst_ring_n`` high. That is the first edge after
the release, or the second where the release comes too close to the first.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - edges
     - ring node
   * - 1 and 2
     - Still in reset behind its synchronizer. A frame that arrives on these
       edges is lost, neither forwarded nor answered.
   * - 3 and 4
     - Running, but the core's ready level has not yet passed the node's
       synchronizer. Frames for other nodes are forwarded. A request for
       this node is answered at once with status error, in the slot that it
       left free, and is not executed.
   * - 5 on
     - Normal operation.

Software must therefore send no request that reaches the node before edge 5,
which is four ``clk_ring`` cycles after edge 1 and at most five after the
release. A peer that cannot time its first request so must resend a request
that gets no answer or an error answer.

Scan
----

Every flip-flop is a scan flip-flop. In functional operation ``test_mode``
and ``scan_en`` must be 0. Scan test runs with ``test_mode`` at 1 and all
three clocks at 20 MHz and in phase. With ``scan_en`` at 1 the chains shift,
chain i from ``scan_in[i]`` to ``scan_out[i]``, both on the north edge. With
``scan_en`` at 0 the flip-flops capture.

* Chains 0 to 7 are on ``clk_core``. Chain i enters ``u_part0`` at its
  ``scan_in[i]``, runs through ``u_part0``, ``u_part1``, ``u_part2`` and
  ``u_part3``, each partition's segment ending in a lockup latch, and then
  through a column of the top's ``clk_core`` flip-flops to a lockup latch
  at ``scan_out[i]``.
* Chain 8 holds the ``clk_ring`` flip-flops and chain 9 the ``clk_afe``
  flip-flops, with no lockup latch.

A lockup latch is transparent while its clock is low and adds no shift
cycle, so a chain shifts through exactly as many cycles as it has
flip-flops. The flow writes each chain's ports and length to
``scan_chains.txt`` in the level's results folder.

``scan_en`` is timed against ``clk_core`` at every scan flip-flop, on all
three clocks, and at every clock gate. It may change only within the
shift port budget after a ``clk_core`` edge (timing constraint notes), and a
switch between shift and capture may then fall between any two edges.
