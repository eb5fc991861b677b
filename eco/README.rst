ECO 1: short gap between symbols
================================

Release 1.0 required at least 16 idle cycles between the last tone of one
symbol and the first of the next, and with fewer it left the outputs and the
earlier symbol's last corrections undefined without flagging the stream. An
FFT that moves its window after a loop step can shorten one gap, and since the
canceller combines tone k of every line in one cycle, one undefined output
spoils that tone on all 32 lines of the group.

Release 1.1 defines the case at the ports. A start that the input register
captures fewer than 16 cycles (idle, or carrying tones outside a symbol) after
the last tone of a good symbol sets ``STATUS.seq_error`` and drops every bank
write of that symbol that would land after the edge following the start. The
new symbol is processed as after a long gap, so every accepted tone is output.
The interface specification, section Short gap, gives for each gap which sums,
clears and corrections land. Longer gaps, and a start after a broken symbol,
behave as in release 1.0.

Change
------

The partition already carries a tag and a write permission down every stage.
A good symbol is contiguous, so stage c16 holds one of its writing tones
exactly while fewer than 16 cycles have followed its last tone. The ECO
adds that term, together with the registered start, to the break and to the
kill of the pipeline's write permissions. It is a few gates from register to
register, with no new flop and no port path.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``rtl/part/pipe_control.sv``
     - ``write_tail``: ``write_ok[16]`` with the current symbol's tag
   * - ``rtl/part/part_input.sv``
     - ``short_gap`` (registered start and ``write_tail``) added to
       ``break_seen`` and ``kill_symbol``
   * - ``rtl/part/tone_partition.sv``
     - connects ``write_tail``
   * - ``model/``
     - the model drops the earlier symbol's late writes at a short gap, the
       unit tests check the outcome by gap and line, and ``make_cases.py``
       writes the case ``short_gap``
   * - ``tb/``
     - the bench models the drop exactly and has the runs below

Build
-----

The released ``rtl/``, ``tb/`` and ``model/`` stay as they are, so ``make``
still builds release 1.0. The change is ``short_gap.patch`` in this folder,
and ``make eco-src`` copies the three folders to ``build/eco/src`` and applies
the patch there. The ECO's design files (``designs/*_eco.json``) and sign-off
configurations (``signoff/*_eco.toml``) read that copy. The cases are
regenerated with the patched generator, as ``tests/cases/README.rst`` says.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - what it checks
   * - model unit tests
     - ``python3 -m pytest build/eco/src/model/test_model.py``: sums and
       corrections of group 127 for every gap from 0 to 17, a short gap after
       a data symbol, with ``acc_en`` 0, inside a window, after a broken
       symbol and before a bad start
   * - ``short_gap``
     - replay of ``tests/cases/short_gap``, gaps of 12, 1, 15 and 5 at W = 1
   * - ``short_gap_sweep``
     - every gap from 0 to 17 after a window's last sync symbol at W = 0 and
       W = 1, with ``seq_error`` and group 127 of every line and partition
       checked after each gap
   * - ``short_gap_cases``
     - data symbols, ``acc_en`` 0, bank reads served in or waiting through a
       gap, a broken symbol and a bad start, the loop and NCO, a pilot tone
       at 4090 whose loop runs into a gap of 4 (each line keeps the old or
       the new delay through the follower), a ``WINDOW`` write and core
       resets near a short gap
   * - ``make eco-proof``
     - SymbiYosys proof, from reset and without a bound, that
       ``write_ok[16]`` is never high with a tag other than the current
       symbol's, so the tag compare of ``write_tail`` changes no reachable
       state; ``make eco-proof-fault`` shows it failing on release 1.0's RTL

The bench runs are in the ``plusargs`` of both ECO design files. The fault
``tests/faults/eco_release_rtl.patch`` turns ``build/eco/src/rtl`` back into
release 1.0, and the three runs must then fail::

    make eco-src
    patch -p1 < tests/faults/eco_release_rtl.patch
    signoff run signoff/symbol_aligner_eco.toml --only design,bench --out build/signoff/eco-fault
    make eco-src

Release 1.3: correction-update flag
===================================

Software reads the corrections over the ring while the sign-LMS updater may
be writing them, so a read of many entries can mix two windows. Release 1.3
adds ``STATUS.coef_updated`` (bit 2) to every partition, as the interface
specification, section Partition registers, describes. The bit is set when
an updater correction write lands and in every cycle of init, and software
clears it by writing 1 to bit 2. The layout change is made on the metal
masks of release 1.2, so the RTL change is kept to one flip-flop and its
decode.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``rtl/part/part_regs.sv``
     - flip-flop ``coef_updated``, set by ``coef_write`` or ``~init_done``
       and cleared by a ``STATUS`` write with bit 2, where the set wins;
       read at bit 2 of 0x004
   * - ``rtl/part/tone_partition.sv``
     - connects ``coef_write`` to ``part_regs``
   * - ``model/``
     - the model sets the flag after init and on every correction write
       that lands, and the unit tests check it by window, chain write and
       short gap
   * - ``tb/``
     - both benches model the flag. The chain bench has the run
       ``coef_updated``, and the top bench checks bit 2 after init, after a
       core reset and in the ``chain`` run

The gate netlist implements next = ``coef_write | ~init_done |
(coef_updated & ~(reg_write & reg_addr == 0x004 & reg_wdata[2]))``.

Build
-----

The change is ``coef_updated.patch`` in this folder, which applies on top of
``short_gap.patch``. ``make metal-src`` copies ``rtl/``, ``tb/`` and
``model/`` to ``build/metal/src`` and applies both patches there. The release
1.3 design files (``designs/*_metal.json``) read that copy. The test cases
stay as written by release 1.1's generator (``build/eco/src``), because the
patched model adds bit 2 to every partition ``STATUS`` read. The top bench
therefore takes bit 2 of those reads from its own model.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - test
     - what it checks
   * - model unit tests
     - ``python3 -m pytest build/metal/src/model/test_model.py``: the flag
       after init, by window class and ``CTRL``, after chain writes, after a
       short gap, and a short gap that drops every correction write of a
       symbol
   * - ``coef_updated`` (chain bench)
     - an update window sets the bit, an accumulate-only window and chain
       and broadcast writes of ``C`` and ``ESUM`` leave it clear, answers
       from below pass a ``STATUS`` read unchanged, and a core reset in
       mid-symbol leaves it set at the first access after init. Three full
       update symbols place the clear at exact edges: with a gap of 12, on
       the first dropped write (clear); with a gap of 0, between the last
       landed and the first dropped write (clear); with a long gap, on the
       window's last landed write (set)
   * - ``chain`` (top bench)
     - ``STATUS`` of P0 read before each access to P1 to P3, and the flag
       cleared by broadcast and set again by the last sync symbol of a
       window
   * - every other run
     - bit 2 of each ``STATUS`` read, which is set after init

The chain bench's runs are in the ``[[extra_bench]]`` table of the release
1.3 sign-off configuration. The top bench already has twelve runs, the most
that sign-off allows, so the top-level cases are part of ``chain``.

Each fault in ``tests/faults`` below must make the ``coef_updated`` run
fail:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - fault
     - change and the case that fails
   * - ``metal_release_rtl.patch``
     - release 1.2's RTL, where bit 2 reads 0: the first access after init
       and every later read of a set flag
   * - ``metal_set_before_kill.patch``
     - the set taken from ``lms[18]``, before the short-gap kill: both clears
       near a short gap
   * - ``metal_set_any_write.patch``
     - the set taken from every coefficient macro write: the chain writes of
       ``C``
   * - ``metal_clear_wins.patch``
     - the clear winning over a same-cycle set: the clear on the window's
       last landed write

Sign-off's ``faults`` check of ``tone_partition_metal`` plants each one. The
release 1.2 fault fails its ``bench`` check, since every top bench run reads
``STATUS`` after init. Sign-off runs the chain bench only within its
coverage and mutant checks, where a failing run stops the check rather than
failing an item, so the three faults of the equation are judged by the
project's own runner of the chain bench, ``make metal-chain-bench``
(``tests/metal/chain_bench.sh``: Verilator, cell models written from the
kit's Liberty, the kit's SRAM models), which must print ``CHAIN BENCH FAIL
coef_updated``. By hand::

    make metal-src
    patch -d build/metal/src -p4 < tests/faults/metal_set_before_kill.patch
    make metal-chain-bench
    make metal-src

Release 2.0: power recovery
===========================

Release 2.0 is a new base layout that draws less power than release 1.3 and
keeps its function at every port and register. Its RTL change is one patch
on top of the short-gap and correction-update patches, with two measures
inside the partition. The interface specification, section Release 2.0:
held corrections and clock gates, says what a testbench can see of them,
which is nothing at the ports.

In a good symbol the tones of a line and group come every ``LINES`` cycles,
use one correction, and see no write of it until the group's last tone has
read it. The first tone of each line and group therefore reads the bank and
leaves the word in its line's register, and the other 31 take it from there
at c7 instead of enabling the macro. The hit is the tone's write permission
at c5 (``write_ok[5]``, which a break or a short gap clears) and a tone index
that is not the first of its group, so every tone outside a good symbol reads
the bank as before. We first held a tag of line and group per line, set by
each read and cleared by writes of the entry. Its clear terms matter only in
streams that the locked benches do not drive, so its mutants survived and
took the partition's control score to 13 of 20, and the write permission
gives the same reads with no tag.

The kit's flip-flop has no enable, so an enabled register takes every clock
edge and holds through a multiplexer. Each group of 8 or more bits that
shares one rarely true load condition now sits behind a ``clock_gate`` of its
own, with that condition as the enable and ``scan_en`` as the test enable.
Every enable is qualified by a bit that reset clears or sets (a valid bit,
``reg_write``, ``init_active`` or ``dn_valid_in``, which is a reset register
in the partition above or the chain master), so it is never unknown after
reset. A gate whose registers have a reset also opens while the reset is
asserted. The asynchronous reset needs no clock in silicon, but a two-state
simulation with random start values can start the synchronized reset low,
and then no reset edge ever reaches a register behind a closed gate. The
block bench's runs with random start values failed that way (pending delays
at random values) until the gates were opened during reset.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``rtl/part/tone_partition.sv``
     - ``coef_hit`` at c5, the bank read on ``coef_miss`` only,
       ``coef_hit_c6`` and ``coef_hit_c7``, and ``coef_held`` of each line
       behind a gate on ``coef_load``; the held word replaces the bank's at
       c7; ``scan_en`` to the submodules
   * - ``rtl/part/pipe_control.sv``
     - ``write_ok_c5``, the write permission of the tone at c5
   * - ``rtl/part/delay_regs.sv``
     - pending delays behind eight gates (``pending_load``, open during
       reset); the active
       delays stay on the free clock, since their enable comes from the tone
       ports late in the cycle
   * - ``rtl/part/pilot_capture.sv``
     - pilot registers behind eight gates (``pilot_load``, open during
       reset)
   * - ``rtl/part/ref_words.sv``
     - ``TT_WORD0``, ``TT_NEXT`` and the current word behind gates
       (``word_first_load``, ``word_next_load``, ``word_change``, each open
       during reset)
   * - ``rtl/part/chain_node.sv``
     - the three request slots behind gates (``unicast_load``,
       ``cast_reg_load``, ``cast_bank_load``)
   * - ``rtl/part/bank_access.sv``
     - init counter (``init_active``, open during reset), request word (``aux_word_load``) and
       request half and data (``aux_data_load``) behind gates
   * - ``rtl/part/part_regs.sv``
     - ``AMP`` and ``PILOT_TONE`` behind gates (``amplitude_load``,
       ``pilot_tone_load``, both open during reset)

The model and the benches do not change. The model works on whole symbols
and knows no bank read or clock, and the benches of release 1.3 are the
judge of the unchanged function.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - partition, Yosys after ``proc`` and ``memory``
     - flip-flops
     - clock gates
     - gated flip-flops
   * - release 1.3
     - 3,948
     - 2
     - 879
   * - release 2.0
     - 4,206
     - 37
     - 1,888

The 258 new flip-flops are the held corrections (8 x 32) and the two stages
of ``coef_hit``. The reset synchronizer's two kit flip-flops are not counted.

Build
-----

The change is ``power.patch`` in this folder, which applies after
``short_gap.patch`` and ``coef_updated.patch``. ``make power-src`` copies
``rtl/``, ``tb/`` and ``model/`` to ``build/power/src`` and applies the three
patches there, and the release 2.0 design files (``designs/*_power.json``)
read that copy.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - test
     - what it checks
   * - ``make bench-top-power``
     - the block bench's twelve runs, coverage and mutants on the release 2.0
       RTL
   * - ``make bench-part-power``
     - the same at the partition, with the chain bench's runs as an extra
       bench
   * - four-state run
     - ``FOURSTATE_DEFINES=-DCOEF_UPDATED sh tests/fourstate/run.sh
       build/power/src/rtl``: no control output unknown after any reset

Both sign-off runs pass with the benches unchanged, each with 100% of lines
and branches covered. The partition's mutants are those of release 1.3
(28 of 30 and 17 of 20 caught, the survivors that ``tb/README.rst``
argues). At the top 30 of 30 and 19 of 20 are caught in the clean run of
``f76ec16`` (29 and 19 in an earlier draw). Its survivor there, mutant 101,
and mutant 23 of the earlier draw come from expressions that release 1.3
already had and that the patch's edits brought into the draw:

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - mutant
     - change
     - why no bench sees it
   * - 23
     - ``in_line == 0`` held high in ``word_change`` of ``u_part1``
     - lines 1 to 7 of a word's first tone also load the current word from
       ``TT_NEXT`` and use it directly, and ``TT_NEXT`` still holds the same
       word then, since the sequencer's broadcast of the next word reaches
       ``u_part1`` only after those eight cycles
   * - 101
     - ``line_c11 == 7`` held high in ``pilot_load`` of ``u_part2``
     - ``PILOT[7]`` also loads the pilot captures of lines 0 to 6, and line
       7's own capture overwrites them within the same eight cycles, long
       before the loop reads it

Release 2.1: broadcast writes and LINES
=======================================

Release 2.1 mends two faults of release 2.0 at the top, with a functional
ECO on release 2.0's routed top. The partition, its RTL and its layout are
release 2.0's.

A partition holds one broadcast register write and one broadcast bank write
until it can serve them, a register write until init is done and a bank
write until the gap after a symbol, and a second broadcast of the same kind
replaces the held one. Release 2.0's top answered a ring broadcast as soon as
it left the top, so software sent the next one at once, and all but the
last of a symbol's broadcast bank writes, or of the broadcast register writes
during init, were lost in every partition. Release 2.1 follows each broadcast
that a ring access causes (a broadcast write, the copy of a ``WINDOW`` write
and the ``TT_WORD0`` broadcast of a write of table word 0) with an answered
read of each partition, P0 first, and answers the ring after P3's read. A
partition serves a held request only after a held broadcast of its kind, so
each read's answer shows that its partition has taken the broadcast. A ring
reset lets a started broadcast finish with its reads, unanswered, since a
broadcast left without them could still be replaced. The tone-table
sequencer's ``TT_NEXT`` broadcasts come only while tones are accepted, when
every register broadcast is served at once, and are not followed by reads.

The top also instantiated its partitions without ``LINES``, so a block built
with ``LINES`` = 6 took six-line symbols as broken and mapped lines 6 and 7.
The four instances now take the block's ``LINES``. At the default of 8 the
top's netlist does not change.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - change
   * - ``rtl/top/reg_bridge.sv``
     - after a broadcast has left, or a write of table word 0 is done, the
       held address turns into a read of each partition in turn (0xC000 on,
       partition in bits 13:12, a bank read for a bank address of a line
       below ``LINES``), answered after partition 3's; a ``WINDOW`` write
       becomes a broadcast to 0x008 at decode, whose bits 2:0 the
       partitions take; a ring reset does not cut such a sequence, which
       the held answer's error bit then marks so that it ends without an
       answer; ``chain_write``, so that the reads are reads
   * - ``rtl/top/symbol_aligner.sv``
     - ``chain_write`` to the chain master; ``LINES`` to the four partitions

The sequence is counted in the held address's unused bits rather than in a
register of its own, so that the ECO adds no flip-flop to the released top,
whose flip-flops are all on its scan chains.

Build
-----

The change is ``broadcast.patch`` in this folder, which applies after the
three patches of release 2.0, and the bench's tests are
``broadcast_bench.patch``, which applies after it. ``make broadcast-src``
copies ``rtl/``, ``tb/`` and ``model/`` to ``build/broadcast/src`` and applies
the five patches there, and the release 2.1 design file
(``designs/symbol_aligner_broadcast.json``) reads that copy.

``make broadcast`` synthesizes the patched top with the release's script and
runs ``flow/scripts/eco/functional_eco.tcl`` on release 2.0's routed top, as
release 1.1 did on the partition. ``functional_patch.py`` finds the changed
endpoints by simulation of both netlists. It reads the partition's timing
view as a macro whose outputs are drawn like an SRAM's, and expands range
connections such as ``scan_in[7:0]``. Each changed register gets a copy of
its new cone, which reuses release nets of equal structure only, and the
release gates that then drive nothing are removed. Release 1.1's way, a new
gate on a shared release net wherever random values showed it right, gave
patches here that sign-off's equivalence check refused, because a write of
``WINDOW`` at decode is too rare a state for random values. A full net that
a gate drives sends its new loads to a release buffer's output among its
loads, or moves its nearest release loads behind the new buffers.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - test
     - what it checks
   * - ``make bench-top-broadcast``
     - the block bench's twelve runs, coverage and mutants on the release 2.1
       RTL. ``chain`` adds broadcast bank writes in a symbol (two, 60 cycles
       apart, and eight from one sender) and reads every written entry of
       every partition after the gap; ``resets_alone`` adds broadcast
       register writes during the partitions' init after a core reset;
       ``resets_min`` sweeps a ring reset over a broadcast and over a write
       of table word 0 during init, each followed by a second broadcast
   * - ``make bench-lines6``
     - the block bench and the design built with ``LINES`` = 6 (a copy of
       the top whose default is rewritten), run ``fewer_lines``: a six-line
       sync symbol is good and its sums match the bench's model, and every
       address of lines 6 and 7 reads 0 and ignores writes
   * - four-state run
     - ``make broadcast-fourstate``: no control output unknown after any
       reset

On release 2.0's RTL with the same bench, ``chain`` and ``resets_alone``
fail (8 of 9 broadcast entries lost, ``AMP`` and ``STEP`` lost in every
partition), ``resets_min`` fails in 6 trials, and ``fewer_lines`` fails
(``seq_error`` set by a six-line symbol, lines 6 and 7 mapped). On release
2.1's RTL all pass. In the development sign-off of run b6 the top catches
100% of 30 mutants and 95% of 20 control mutants. The partition's bench and
mutants are release 2.0's, since its RTL does not change.
