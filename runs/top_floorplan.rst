Top floorplan
=============

Two faults stopped the first top floorplans (run t2).

Constraints written after scan replacement
------------------------------------------

The macro placement step could not read the constraints that the floorplan
step had written::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 1157 STA-0562

The top's crossings name flops in ``set_max_delay -from``. ``scan_replace``
swaps each flop for a new instance, and the exception was left with an empty
``-from`` list, which ``write_sdc`` wrote as ``-from \``. The partition has no
such exception, so it did not show there.

Fix: ``flow/scripts/scan_replace.tcl`` clears the timing constraints after
the swap and reads the synthesis copy (``1_synth.sdc``) again, which names
every object. The floorplan's constraints then hold all 212 flop references
of the synthesis copy.

Macro halo
----------

With every macro fixed by the floorplan script, the macro placer still
checks that each macro fits in the core with its halo::

    [ERROR MPL-0006] Found macro that does not fit in the core.
    Name: u_part0
       Width  |           1779.20 |  1739.52

The platform's halo of 40 um is wider than the 25 um side strips. The top now
sets ``MACRO_PLACE_HALO = 4 4``, and the macro placer reports
``No unfixed macros`` and skips.

Also found here: the synthesized netlist carried the partitions' parameters
(``tone_partition #(.LINES(8), ...)``), which OpenROAD's netlist reader
rejects on a library cell (``STA-0171``). ``flow/symbol_aligner/canonicalize.tcl``
removes every parameter of the blackboxed partitions before mapping.
