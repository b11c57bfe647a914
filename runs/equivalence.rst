Equivalence of the layout netlists with the RTL
===============================================

The netlists of the placed and the routed spc level at four engines were proved equal to the RTL by the
equivalence checker, with ``make equivalence``. Scan is stitched in both. The check runs in functional mode,
with ``scan_en`` and ``test_mode`` held low and ``scan_out`` taken off both sides, since the RTL ties it low.
The 21 memories are compared at their pins. All six clocks are listed, so glitches and clock crossings are
not checked. No reset is assumed, and each run used 4 threads.

Results
-------

=============================  ============  ==========  ================================================
Netlist                        Exit status   Wall time   Verdict
=============================  ============  ==========  ================================================
placed, with synthesis stages  0             45 s        equivalent, 2,916 of 2,916 points compared
routed, with synthesis stages  0             42 s        equivalent
placed, no stages              2             801 s       no answer, search budget spent
placed, one gate changed       2             529 s       no answer, fails the target
=============================  ============  ==========  ================================================

The compared points of the placed run are 69 output bits and 2,835 memory pins, over 14,650 state bits of the
RTL and 14,602 of the netlist. The difference is register bits that synthesis removed as unused. The run
peaked at 1.3 GB. The whole target, with the netlist written from the database, a synthesis run for the
stages and the reference, takes about one minute.

Without the synthesis stages as hints, the search found no relation between the registers before its budget
ran out, so the target gives the checker the stages of a synthesis run of its own. That run writes the same
netlist as the flow's synthesis, byte for byte.

Failing case
------------

To see the check fail, instance ``_074129_`` of a copy of the placed netlist was changed from an AND2 to an
OR2 cell of the same size, and the copy was given as ``EQUIV_NETLIST`` with a 600 s budget. The checker
reported 12,843 points that differ and ended without an answer (exit status 2), and the target failed. It
named no single gate and gave no trace of the difference.

The verdict lines of these runs are kept in ``tools/equivalence_runs.txt``.

Not checked
-----------

Glitches on clocks and resets, clock crossings and the scan mode are outside this check. The scan chains
are covered by the shift simulation.
