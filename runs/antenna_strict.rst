Antennas across levels
======================

Sign-off's DRC at the top reads the partitions and the SRAMs as black boxes,
as its notes say, and the router judges the nets into an SRAM from the
SRAM's abstract. We ran the kit's antenna deck on the top's own GDS, with
the partitions and SRAMs in it, in a stricter form (``make
antenna-strict``): a diode protects a gate only on the layers at and above
the one that joins it, and every layer is judged against the limit without a
diode (Ant.b, 200). The deck as shipped lets any diode on the finished net
protect every layer, with a limit of 20,000.

Results
-------

Every run was on the GDS of the clean ``make signoff`` of ``02f4c70``. Each
took 6 to 15 minutes at 4 to 8 threads.

==========================  =========  ================================================
GDS                         nets       cumulative metal ratio, where
==========================  =========  ================================================
release 2.1 top             2          246.3, top, tone table ``A_ADDR[5]`` (net4243);
                                       201.1, partition, coefficient bank 0 ``A_DIN[0]``
                                       (net8729)
release 2.0 top             2          211.9, top, in the tone table; 201.1, partition,
                                       as above
release 1.0 top             4          211.9, top, as in release 2.0; 248.8, 223.2 and
                                       200.3, release 1.0 partition, in its SRAMs
release 2.1 top, the deck   0          the driver, joined at Metal5, protects every layer
as shipped
sign-off's flattened GDS    0          the partition and the SRAMs are black boxes there
of release 2.1
==========================  =========  ================================================

The report gives each gate by its cell and its first point. Before the
allowance below, every net over 200 failed::

    antenna net in symbol_aligner, gates symbol_aligner@1545.835,3399.47 symbol_aligner@1545.835,3401.07: cumulative metal ratio 246.3, Ant.b_Metal3 (200), ... not listed FAIL
    antenna net in tone_partition, gates tone_partition@18.295,680.31 tone_partition@18.295,681.91: cumulative metal ratio 201.1, Ant.b_Metal3 (200), ... not listed FAIL

Cause
-----

Every gate that fails lies inside an SRAM. OpenROAD's cumulative ratio at
the pin counts only the routed metal, and leaves out the SRAM's own Metal2
between the pin and its gate (the pin's partial metal area in the SRAM's
abstract). For the tone table's ``A_ADDR[5]`` the router reads::

    Layer: Metal3
      Partial area ratio:  172.24
      Cumulative area ratio:  173.74
      Required ratio:  200.00 (Cumulative area)

while the pin's own 13.93 um2 of Metal2 over 0.201 um2 of gate adds 69.3.
The driver joins the net only at Metal5, so up to Metal4 the gate has no
diode, and the deck as shipped counts the driver for every layer. The partition's ``A_DIN[0]`` reads 190.2 at
the router and 201.1 in the GDS. Release 2.1's ECO rerouted the tone table's
address nets, and the top's worst net went from 211.9 to 246.3.

Repair in release 2.2
---------------------

The sign-off tool's notes on closing for IHP let a ratio of up to 220 stand
under this deck, so the partition's net (201.1) stands and the top's net
(246.3) does not. Release 2.2 repairs the top alone, by a scripted stage on
release 2.1's routed database (``make antenna-eco``,
``flow/scripts/eco/antenna_eco.tcl``). For each pin in
``ANTENNA_ECO_PINS`` it places an ``sg13g2_antennanp`` at the pin, clears
the fill within 20 um, legalizes the diode with every release cell locked,
connects it to the pin's net and routes that net again. The diode of
``A_ADDR[5]`` landed at (1547.04, 3462.48), north of the tone table's halo
and 17 um from the pin. The router joins it through a Metal3 jog, below the
net's long Metal3 run, so every layer from Metal3 up is protected::

    - net4243 ( eco22_diode_0 A ) ( u_tone_table.u_table.u_macro A_ADDR[5] ) ( place4244 X ) + USE SIGNAL
      NEW Metal3 ( 1480800 3448200 ) ( 1547040 * )
      NEW Metal2 ( 1547040 3448200 ) ( * 3463740 )
      NEW Metal3 ( 1547040 3463740 ) ( 1548000 * )
      NEW Metal1 ( 1548000 3463740 ) Via1_YY

The stage, with its report and GDS, took 155 s on 8 threads. The router's
first passes left 15 violations (13 Metal1 spacing, 2 Metal4 shorts), and
its third pass none. The final DEF differs from release 2.1's in seven
nets: net4243, its neighbour net4246 and five clock nets, each of the
others by a short pin-access patch. Sign-off's ``frozen`` check counts six
nets rerouted and no cell added, since its count leaves out the diode. The
strict deck on release 2.2's GDS (15 minutes at 6 threads on a loaded
machine) then reported::

    antenna net in tone_partition, gates tone_partition@18.295,680.31 tone_partition@18.295,681.91: cumulative metal ratio 201.1, Ant.b_Metal3 (200), Ant.b_Metal4 (200), Ant.b_Metal5 (200), Ant.b_TopMetal1 (200), Ant.b_TopMetal2 (200), stands (at most 220)
    antenna 1 nets break a rule, 1 stand, 0 fail: PASS

==========================================  ================  ================
                                            release 2.1       release 2.2
==========================================  ================  ================
top net4243 (tone table ``A_ADDR[5]``)      246.3, fails      not reported
partition net8729 (bank 0 ``A_DIN[0]``)     201.1, stands     201.1, stands
nets rerouted from the start (``frozen``)   (start)           6
top setup, slow corner                      +0.070 ns         +0.070 ns
top hold, fast corner                       +0.101 ns         +0.101 ns
top wire length                             835,509 um        835,527 um
==========================================  ================  ================

The release 2.2 figures are from sign-off run ``ant1`` of the configuration
``symbol_aligner_antenna`` on the build of the clean run of ``02f4c70``,
whose release 2.1 stages are that run's own. Release 2.1's layout is not
changed, so its check (``antenna-strict-r21``) still fails on 246.3 and
stays listed in ``signoff/pending``.

The clean ``make signoff`` of ``ee4803c`` from a fresh clone (run ``tc22``,
13,412 s, not brought forward) rebuilt every release and gave the same
layout of release 2.2, DEF for DEF, and the same figures. Its lines for the
new stage and lane::

    flow antenna-eco              PASS       264 s
    r22  signoff-top-antenna      PASS      1689 s
    r22  antenna-strict           PASS       934 s
    r21  antenna-strict-r21       FAIL      1082 s
    r22  antenna-strict-fault     PASS       907 s

The rest of lane ``r22`` passed but ``offset-closing`` and
``spare-field-top-band`` of the kept partition and top band, which are
listed, and the run ended SIGNOFF OPEN with every failure listed.
``signoff run --release`` then passed on ``symbol_aligner_antenna``
(1,025 s) and ``tone_partition_power`` (1,595 s) on that run's build, and
``make handoff-antenna-check`` read back release 2.2's hand-off views.

The fault ``antenna-strict-fault`` takes every diode out of a copy of the
top's GDS, release 2.2's by default, and must fail. On release 2.2 it
removed 1,005 diodes, and the deck then found 28 nets of the top that fail,
from 232.0 to 1,109.6, with the partition's 201.1 standing::

    antenna 29 nets break a rule, 1 stand, 28 fail: FAIL

What is open
------------

* The partition's net8729 (201.1) is over the kit's 200 and stands only by
  the allowance. A diode there changes the partition, which release 2.2
  keeps from release 2.0.
* Releases 1.0 and 2.0 keep their nets over the limit (table of results).
