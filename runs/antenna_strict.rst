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

The report gives each gate by its cell and its first point::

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

Fix and what is open
--------------------

A diode beside each such SRAM pin, or routing that joins the driver below
Metal3, mends it. Both change the layout of release 2.1's top and of the
release 2.0 partition, and no fix has been tried. The step stands in
``signoff/pending`` as ``antenna-strict``. ``antenna-strict-new`` fails on
any net that is not listed, and the fault ``antenna-strict-fault`` (every
top diode taken out of a copy of the GDS) gives 27 nets that are not listed.
