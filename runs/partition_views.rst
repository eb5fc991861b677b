Partition timing views
======================

The first top placement (run t3) used partition views written from the
placed partition, as the flow had planned for this stage. Its worst paths all
ended at partition inputs::

    worst slack max -13.75
    tns max -2789.41
    -13.75 clk_core tin2_valid u_part2

The views carried the placed partition's unbuffered clock net as the tree
latency (``tone_partition_slow.lib``)::

    timing_type : min_clock_tree_path;   14.48
    timing_type : max_clock_tree_path;   23.38

The top took that latency off every required time at a partition pin, even
with ideal clocks. Setting the source or network latency to zero before
``write_timing_model`` changed nothing.

Fix: the partition runs clock tree synthesis alone (run p6, the tree only,
without timing repair, 10 s), and ``make abstract-part`` writes the views
from ``4_cts``, one corner a session. The tree latency in the views is then
1.82 to 2.05 ns.

=============================== ========= =========
figure                          t3        t4
=============================== ========= =========
view tree latency, max (ns)     23.38     2.05
top WNS (ns)                    -13.75    +0.21
top TNS (ns)                    -2789.41  0.00
top hold, fast, ideal (ns)      -14.28    -0.72
=============================== ========= =========

The top's figures rest on these abstract views and are estimates. Hold is
not repaired before the tree, and the partitions' reset pins are still
unconstrained endpoints at the top, because the views give ``rst_core_n`` no
check.
