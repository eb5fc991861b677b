Release 1.3: the correction-update flag on metal
================================================

Release 1.3 wires ``STATUS.coef_updated`` from release 1.2's spare cells on
the routed partition (``make metal``: ``flow/scripts/eco/metal_fix.tcl``),
changing Metal1 to Metal5 and their vias only. This record gives the
stage's runs m1 to m6 on the development build, whose release 1.2 databases
are those of run s6 (run record of release 1.2), and the checks that decided
them. Each stage run took 8 to 10 minutes on 8 threads, most of it in the
detailed router.

The stage
---------

The script finds its taps from named registers (``coef_write``,
``init_done``, ``u_regs.seq_error`` and its hold and read gates, the
broadcast write data of bits 1 and 2, ``unicast_write`` and
``up_rdata_out[2]``), counts their loads, takes the full island nearest to
``part_regs`` and ``coef_write`` (p16) for the flag and the island nearest
to the answer register (p31) for the read multiplexer, and puts the flag on
chain 5 between ``u_delay_regs.pending[94]`` and
``u_ref_words.word_first[25]``, the flop of the flag's own clock leaf that a
scan flop feeds. From run m6's log::

    METAL: flip-flop island p16, answer island p31
    METAL: scan link on chain 5
    METAL: scan link u_delay_regs.pending\[94\]$_DFFE_PN0P_ -> u_ref_words.word_first\[25\]$_DFFE_PN0P_
    [INFO ANT-0002] Found 0 net violations.
    METAL: 24 nets routed again
    SPARE: extraction joins every pin of the tie nets

Runs
----

m1
  Stopped after three rounds of ``repair_antennas -jumper_only``, each
  followed by a detailed route, with one net still over the antenna limit.
  The script did not print which, so it was changed to report the
  violations in full and to save the failed database.

m2 (two tries)
  The first try stopped in the chain trace at ``tone[47]``: hold buffers
  (``sg13g2_dlygate4sd3_1``) sit inside some scan links, and the trace now
  follows them. The second showed the antenna fault::

      Net: metal_coef_updated
        Pin:   spare_p16_aoi21/A1 (sg13g2_a21oi_1)
          Layer: Metal3
            Cumulative area ratio:  217.58
            Required ratio:  200.00 (Cumulative area) (VIOLATED)
          Layer: Metal4
            Cumulative area ratio:  319.57
            Required ratio:  200.00 (Cumulative area) (VIOLATED)

  The flag's net ran 500 um to the multiplexer at p31, and the a21oi beside
  the flop took that wire before the flop's output joined it. The jumper
  repair found the violation but inserted nothing, since the net was
  already routed in detail. The branch to p31 now has a buffer of its own
  (p16's MUX2 with all three inputs on the flag).

m3
  Antennas clean, stopped writing the records (a wrong method name); fixed.

m4
  Complete. Equivalence and the frozen items passed, but sign-off's slack
  check failed by 0.053 ns::

      fail setup/func/slow_1p08V_125C: -0.053048 ns (at least 0),
      u_bank_access.init_done$_DFFE_PN0N_/Q to u_chain.up_rdata_out[6]$_DFF_P_/D

  ``init_done`` had +0.217 ns in release 1.2 and carries the path from the
  init state to the chain answer. One more load and 130 um of wire on its
  flop's output cost 0.27 ns. The set term now reads the inverted
  ``init_done`` of the existing inverter (1.5 ns of slack) and
  ``coef_write`` directly: an a21oi with A1 and A2 joined gives the NOR of
  the two, and an o21ai with A1 and A2 joined gives the next state as the
  NAND of the inverted set and inverted hold terms.

m5
  Complete. Equivalence and frozen passed, ``make metal-timing`` passed
  (partition worst slack +0.051 ns setup and +0.059 ns hold, as in release
  1.2), but sign-off counted 43 nets rerouted against the goal of 40 set
  before the first run. 24 are the fix's. The other 19, clock trunks among
  them, lie all over the partition and differ only by pin-access patches
  and tapers. A try with the router's pin access switched off
  (``-no_pin_access``) gave the same 43, and so did a try that kept the
  tapped nets' wires. The cause is the start: the stage read release 1.2's
  ``6_final.odb``, which the final report's extraction had rewritten
  without the router's patches, and the router put them back.

m6
  The stage starts from release 1.2's ``6_1_fill.odb``, the routed database
  before the final report, whose wires still carry the patches.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14 10

   * - figure
     - m4
     - m5
     - m6
     - goal
     - source
   * - cells added, removed, resized, moved
     - 0
     - 0
     - 0
     - 0
     - frozen
   * - nets rerouted
     - 41
     - 43
     -
     - 40
     - frozen
   * - partition setup, slow, func
     - -0.053
     - +0.051
     -
     - >= 0
     - slack
   * - partition hold, fast
     -
     - +0.059
     -
     - >= 0
     - slack
