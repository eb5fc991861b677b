Scan flop inputs after scan_replace
===================================

The first partition placement (run p2) reached placement with a WNS of
+0.37 ns, but the placement check that CI runs failed on the constraints::

    Warning: There are 6184 unconstrained endpoints.
      coef[1][100]$_DFF_P_/SCD
      coef[1][100]$_DFF_P_/SCE

``scan_replace`` swaps every flop for ``sg13g2_sdfrbpq_1`` and leaves its
``SCD`` and ``SCE`` pins unconnected until the chains are stitched. Two pins on
each of 3,092 flops floated, and the same check caught 5,356 supply pins of
cells that placement had added without a supply connection.

Fix:

* ``flow/scripts/scan_replace.tcl`` connects every ``SCE`` to the ``scan_en``
  port and every ``SCD`` to its own flop's ``Q``, so no input floats and shift
  holds the state until the chains are stitched.
* ``flow/scripts/global_connect.tcl`` runs after detailed placement, and
  ``ci-place`` checks the detailed placement instead of global placement.

=========================== ============ ============
check                       p2           p3
=========================== ============ ============
unconstrained endpoints     6,184        0
unconnected supply pins     5,356        0
macros illegal              0            0
=========================== ============ ============

Run p3 took the CI target 3 min 12 s on 8 threads. Its placement WNS of
-0.46 ns comes from a newer draft RTL, whose worst path ran from an error
bank read register through the accumulator's adder into
``u_error_accum.sum_zero``.

Still open: ``rst_core_n`` has no input delay, and the check now fails on
that warning too. The reset keeps its set_max_delay bound, so only the
constraints need an input delay on it.
