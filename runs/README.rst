Runs
====

``runs.csv`` has one row for each run of the implementation flow. Timing is
at the slow corner for setup (WNS, TNS) and at the fast corner for hold, with
ideal clocks up to placement. Utilization is the standard-cell area over the
core less the macros. Cell counts leave out the macros, and the second count
also leaves out buffers and ties. Overflow and DRC are given from global and
detailed routing on.

The ``rtl`` column names the state of the RTL: ``draft`` for versions before
the partition and top RTL were complete, ``complete`` after. ``eco 1`` is
release 1.0's RTL with the patch of ECO 1 (``eco/``); those rows are ECO
stages on the routed release, and their DRC column counts the router's
violations left. Rows ``s4`` to ``s6`` and ``ts6`` are release 1.2's spare
stage on the routed release 1.1, with the same RTL. The DRC column of ``s5`` counts
the kit deck's minimum-area errors that sign-off found. A run that
decided something has a record of its own, named in the last column.
