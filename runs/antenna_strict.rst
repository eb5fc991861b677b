Antennas across levels
======================

Sign-off's DRC at the top reads the partitions and the SRAMs as black boxes,
as its notes say, and the router judges the nets into an SRAM from the
SRAM's abstract. We run the kit's antenna deck on each level's own GDS, with
the SRAMs (and at the top the partitions) in it, in a stricter form
(``make antenna-strict``, ``make antenna-strict-part``): a diode protects a
gate only on the layers at and above the one that joins it, and every layer
is judged against the limit without a diode (Ant.b, 200). The deck as
shipped lets any diode on the finished net protect every layer, with a
limit of 20,000. The sign-off tool's notes on closing for IHP let a ratio of
up to 220 stand under this deck, so a net that breaks only Ant.b, by at most
220, stands, and any other net fails.

Cause
-----

Every net that failed ends at a gate inside an SRAM. OpenROAD's cumulative
ratio at the pin counts only the routed metal, and leaves out the SRAM's own
Metal2 between the pin and its gate (the pin's partial metal area in the
SRAM's abstract). For the tone table's ``A_ADDR[5]`` at the top of release
2.1 the router reads::

    Layer: Metal3
      Partial area ratio:  172.24
      Cumulative area ratio:  173.74
      Required ratio:  200.00 (Cumulative area)

while the pin's own 13.93 um2 of Metal2 over 0.201 um2 of gate adds 69.3.
The driver joins the net only at Metal5, so up to Metal4 the gate has no
diode, and the deck as shipped counts the driver for every layer.

Repairs
-------

Release 1.0's partition. The partition's flow (``make eco-part``) now ends
with an antenna stage on its routed database. After the slew repair, each
pin in ``flow/tone_partition/antenna_pins.txt`` gets an ``sg13g2_antennanp``
in the nearest free row, its net loses its wires and the router lays it
again (``flow/scripts/eco/antenna_eco.tcl``). The pins are error bank 0's
``A_ADDR[5]`` (net8466) and ``A_ADDR[4]`` (net8465). The diodes landed side
by side at (1296.96, 657.72) and (1298.40, 657.72), below the bank's
south edge and 17 um from the pins.

The router, asked for two nets, also rewrote stretches of 18 others all over
the partition, 13 of them clock nets, and the timing views then moved by up
to 0.09 ps on 875 lines of the slow view, clock to output among them. The
top of release 1.0, laid out again against those views, failed its own
antenna repair after three rounds, where with the views of the partition
without the stage it passes. So only the diodes, the fill beside them and the two nets' new
wires are spliced into the database that the stage started from
(``flow/scripts/eco/antenna_splice.py``). It decodes every net of both
databases, takes any other changed net whose changes lie within 3 um of the
two (none did), and stops if a release cell moved or a changed cell is not a
diode or fill. In this run it printed::

    SPLICE: 2 diodes added, fill changed (1 removed)
    SPLICE: 2 nets taken from the stage: net8465 net8466
    SPLICE: 18 other nets that the router rewrote keep the start's wires: ...

The spliced database is then checked (``flow/scripts/eco/check_splice.tcl``):
legal placement, no antenna violation in the router's own count, and the
detailed router's design rule check clean::

    SPLICE CHECK: placement legal, no antenna or design rule violation

The final DEF differs from the partition without the stage in the two nets,
the two diodes and one fill cell, and in nothing else. The new wires still
change 328 to 378 lines of each timing view (fast to slow), by up to
0.5 ps, through their coupling to neighbouring nets, and in a trial the
top's global placement against them already differed from the one against
the views without the stage. The top is therefore laid out against the views of the
partition before its diodes (``views_layout``, written by ``eco-part`` from
the same database without the stage, and equal byte for byte to the views of
the flow without the stage), and sign-off and the project's checks time it
with the final views (``views``), as release 1.1's top is timed with its
partition's new views.

Releases 1.1 to 1.3 are stages on release 1.0's routed partition, so they
carry the two diodes and their nets.

Release 2.1's top. Release 2.1's ECO rerouted the tone table's address
nets, and its top's worst net went from 211.9 (release 2.0) to 246.3. Its
flow (``make broadcast``) now ends with the same antenna stage for the tone
table's ``A_ADDR[5]`` (net4243), on the sized ECO database, before its
report and GDS. The router's result is kept whole at the top, where no view
is written from it. Release 2.2's stage (``make antenna-eco``) repaired the
same pin on release 2.1's finished top; its pin list is now empty and it
hands on release 2.1's top as it is, so the two releases ship one layout.

Results
-------

Run ``ant2`` is ``make signoff`` of ``12b244b`` in the development tree, on
a build that began empty in the same session; it is not a clean clone. The
deck runs below were made by hand on that run's GDS, 2 to 4 threads each,
beside the run's own lane steps, which run the same deck.

==================================  =====  ==========================================
GDS                                 nets   cumulative metal ratio, where
==================================  =====  ==========================================
release 1.0 partition, flow         3      248.8, error bank 0 ``A_ADDR[5]``
of ``7d2e8b6`` without the                 (net8466), fails; 223.2, its
antenna stage (same session)               ``A_ADDR[4]`` (net8465), fails; 200.3,
                                           inverter ``_47363_``, stands
release 1.0 partition               1      200.3, inverter ``_47363_``, stands
release 1.1 partition               1      200.3, as above, stands
release 1.2 partition               1      200.3, as above, stands
release 1.3 partition               1      200.3, as above, stands
release 2.1 top (release 2.2's is   1      201.1, partition, coefficient bank 0
the same DEF)                              ``A_DIN[0]`` (net8729), stands
==================================  =====  ==========================================

The net at 200.3 ends at a standard-cell gate, the inverter ``_47363_`` at
(876.65, 405.05) in the logic band, not in an SRAM, and breaks only Ant.b
from Metal4 up. The partition deck took about 6 minutes at 4 threads beside
a flow run, 15 to 20 at 2 threads beside the sign-off runs, and 517 to 944 s
as a lane step.

Release 2.0's partition and top, which this work does not change, were last
judged inside the tops of the clean run of ``02f4c70``: 211.9 at the top of
release 2.0 (tone table) and 201.1 in the partition (coefficient bank 0
``A_DIN[0]``, net8729), both within the 220 that may stand.


Sign-off
--------

Run ``ant2`` took 15,037 s and ended SIGNOFF FAIL on the three sign-off
steps below, besides listed items. Every antenna step of its lanes passed,
and ``antenna-strict-fault`` caught its fault (28 top nets of up to
1,109.6 with the diodes taken out). In it sign-off ended in SIGNOFF PASS for ``tone_partition``,
``symbol_aligner``, ``tone_partition_eco``, ``symbol_aligner_eco``,
``tone_partition_spare``, ``symbol_aligner_spare``, ``tone_partition_power``,
``symbol_aligner_power`` and ``symbol_aligner_broadcast`` (325 cells added
and 1,044 nets rerouted against goals of 360 and 1,100). Release 1.0's
partition times at setup +0.051 ns and hold +0.057 ns and draws 53.04 mW,
and its ``record`` check passed. Release 1.0's top came out the same DEF as
the top laid out against the partition without the stage.

Two configurations failed on what this change caused:

* ``tone_partition_metal`` counted 40 nets rerouted against its goal of 40
  (43 in every earlier run), so sign-off failed the pending row that listed
  the miss: ``nothing fails under the pending row
  tone_partition_metal:goals:nets_rerouted: remove the row``. The row is
  removed, and the configuration, run alone on the same build with 4 jobs,
  ended in ``SIGNOFF PASS tone_partition_metal: 32 passed``. The top of
  release 1.3 failed ``levels`` with its partition's report; run alone
  against the new report it ended in ``SIGNOFF PASS symbol_aligner_metal:
  33 passed``.
* ``symbol_aligner_antenna`` stopped with ``frozen.start is the final layout
  itself``, since its start was release 2.1's finished top, now the same
  layout. Its start is now release 2.1's ECO database before its antenna
  stage (``6_1_eco.odb``). Run alone on the same build (run ``ant3``, 4
  jobs) it ended in ``SIGNOFF PASS symbol_aligner_antenna: 32 passed``, with
  0 cells counted, 6 nets rerouted, setup +0.070 ns, hold +0.101 ns and
  170.73 mW, as in the clean run of ``ee4803c``.

Faults
------

* The deck on the partition without its antenna stage (this session's
  build of the same flow without the stage, run ``ant2``) fails::

      antenna net in tone_partition, gates tone_partition@1296.635,718.145 ...: cumulative metal ratio 248.8, Ant.b_Metal4 (200), ... FAIL
      antenna net in tone_partition, gates tone_partition@1296.635,713.91 ...: cumulative metal ratio 223.2, Ant.b_Metal3 (200), ... FAIL
      antenna 3 nets break a rule, 1 stand, 2 fail: FAIL

* ``antenna-strict-fault`` takes every diode out of a copy of release 2.2's
  top GDS and must fail (lane ``r22``).
* The splice refuses a release cell moved by one site in the stage's result
  (``splice_moved_cell``, run by ``make faults-layout``)::

      SPLICE: release cell _29499_ (sg13g2_inv_1) changed in the stage's result

* The router's design rule check of the splice, run by hand on a copy of
  the spliced partition with the second diode moved onto the first, reported
  four violations (three Metal1 shorts between net8466 and net8465 and one
  minimum area), where the spliced partition itself has none.

What is open
------------

* Nets over the kit's 200 that stand only by the allowance of 220: 200.3
  in the partitions of releases 1.0 to 1.3 (a standard-cell gate), 201.1
  in the partition of releases 2.0 to 2.2 (coefficient bank 0
  ``A_DIN[0]``) and 211.9 at the top of release 2.0 (tone table). A diode
  there changes those layouts, and was not placed.
* The diodes go only beside the pins whose nets the deck found. The
  sign-off tool's notes on closing for IHP advise a diode beside every
  input of a hardened block, placed before global routing; the released
  layouts were not laid out again for that, so a later change that
  reroutes a net into an SRAM needs the deck run again, as the lanes of
  ``make signoff`` do.
* Release 1.0's top, whose layout releases 1.1 to 1.3 keep, was laid out
  against the partition's views without the diodes, which differ from the
  final views by up to 0.5 ps; it is signed off with the final views.
