Release 1.3: the correction-update flag on metal
================================================

Release 1.3 wires ``STATUS.coef_updated`` from release 1.2's spare cells on
the routed partition (``make metal``: ``flow/scripts/eco/metal_fix.tcl``),
changing Metal1 to Metal5 and their vias only. This record gives the
stage's runs m1 to m5 and three trials on the development build, whose
release 1.2 databases are those of run s6 (run record of release 1.2), and
the checks that decided them. Each stage run took 8 to 10 minutes on 8 threads, most of it in the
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
scan flop feeds. From run m5's log::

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
  Complete. Equivalence, frozen and ``make metal-timing`` passed (partition
  worst slack +0.051 ns setup and +0.059 ns hold, as in release 1.2), and
  so did every other item of the partition's sign-off but two: the record,
  which had no rows yet, and the goal on nets rerouted, 43 against the 40
  set before the first run::

      FAIL  goals        5 of 6 items passed, 0 s
              fail nets_rerouted: 43 (at most 40)

  24 nets are the fix's. The other 19 lie all over the partition (one at
  x = 400 um, 700 um from the fix), clock trunks among them, and differ
  from release 1.2 by rerouted stretches, pin-access patches and tapers.

Trials on nets rerouted
-----------------------

Each trial ran the stage in a scratch flow folder and compared the routed
nets with release 1.2's DEF, net by net:

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - trial, and the cause that it tested
     - nets
     - result
   * - keep the wires of the nets that only gain a load (the router rips
       them up and takes neighbours along)
     - 40
     - on the first version of the logic (41 without); 16 neighbours, the
       same clock trunks
   * - ``detailed_route -no_pin_access`` (the router recomputes pin access
       and rewrites the neighbours' access)
     - 43
     - the same 19 neighbours
   * - start from release 1.2's ``6_1_fill.odb`` (the final report's
       extraction drops the router's patches, which the router puts back)
     - 43
     - the same 19; release 1.2's databases before and after the report
       agree on those nets
   * - ``global_route -end_incremental -congestion_iterations 0
       -allow_congestion`` (global routing rips up nets in congested cells
       anywhere)
     - 43
     - the same 19

None changed the set, so the stage stays as in m5 and the miss is listed
in ``signoff/pending``. The cause was not found. Seven of the 19 (three
clock trunks, a delay net of the clock tree, both coefficient SRAM enables
and one signal) were also rewritten by release 1.2's spare stage, among the
125 existing nets that it changed, so the router rewrites them whenever it
runs on this partition. Holding every other net's
wires as special nets in a scratch session and splicing the fix's wiring
back was not tried.

The clean run
-------------

One clean ``make signoff`` of commit ``e77ca89`` from a fresh clone, not
brought forward, built and checked all four releases in 7,693 s with its
lanes side by side. From its verdict table::

    r13  signoff-part-metal       OPEN      1887 s
    r13  signoff-top-metal        OPEN       935 s
    r13  spare-field              FAIL        38 s
    r13  metal-timing             FAIL        35 s
    open: r13.signoff-part-metal: SIGNOFF OPEN tone_partition_metal (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    open: r13.signoff-top-metal: SIGNOFF OPEN symbol_aligner_metal (not signed off): 32 passed; open: levels; not applicable: rebuilt
    failed: r13.metal-timing, see build/signoff-run/r13.metal-timing.log
    SIGNOFF FAIL

Releases 1.0 to 1.2 ended SIGNOFF PASS at both levels, and the spare-field
failures are the listed top band. The partition's record item passed, so its
figures agree with run m5's within 2%. ``metal-timing`` failed with::

    METAL TIMING FAIL leaf at slow: 6 old sinks, 0 new sinks

because the release 1.3 lane passes ``SPARE_FLOW`` pointing at release 1.3
(the spare-field check needs it so), and the report took its release 1.2
side from that variable, so it compared release 1.3 with itself. From
``08decc8`` the release 1.2 side has a variable of its own. The step, run
again with that target on the clean run's build, passed with the figures of
run m5 (``METAL TIMING PASS``). ``make handoff`` and ``make handoff-check``
passed for all four releases.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - m4
     - m5 and the clean run
     - goal
     - source
   * - cells added, removed, resized, moved
     - 0
     - 0
     - 0
     - frozen
   * - nets rerouted
     - 41
     - 43
     - 40
     - frozen
   * - partition setup, slow, func (ns)
     - -0.053
     - +0.0508
     - >= 0
     - slack
   * - partition hold, fast (ns)
     -
     - +0.0586
     - >= 0
     - slack

Not checked on the way: density fill around the new wires (the GDS has no
metal fill, as in every release), and crosstalk on the 500 um branches.
