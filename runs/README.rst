Runs
====

``runs.csv`` has one row for each run of the implementation flow. Timing is
at the slow corner for setup (WNS, TNS) and at the fast corner for hold, with
ideal clocks up to placement. Utilization is the standard-cell area over the
core less the macros. Cell counts leave out the macros, and the second count
also leaves out buffers and ties. Overflow and DRC are given from global and
detailed routing on.

The ``rtl`` column names the state of the RTL: ``draft`` for versions before
the partition and top RTL were complete, ``complete`` after. A run that
decided something has a record of its own, named in the last column.
