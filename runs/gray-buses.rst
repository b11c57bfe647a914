Gray pointer buses
==================

Each lane's elastic buffer passes two 6-bit Gray pointers across the clock boundary. The write pointer
(``write_gray``, on lane_clkN) goes to the core through ``u_write_sync``, and the read pointer (``read_gray``, on
core_clk) goes back to the lane through ``u_read_sync``. The Colesberg-SPC specification, section Crossings, has
each bit arrive within 600 ps of its launch and the bits of one bus within 100 ps of each other.

What the check times
--------------------

``make gray-buses`` finds each bit's launch register and first synchronizer stage (``stage1``) by name and
checks their clocks. For each bit it takes the timer's worst maximum-delay path from the launch register's
clock pin to the D pin of ``stage1``, at SS with the constraints' late derate of 1.05, and requires that path
to be bounded by a maximum delay (the constraints' 600 ps with ``-ignore_clock_latency``). The bit delay is the
path's arrival less the launch clock latency, as the maximum delay counts it, so it holds the clock-to-output
delay and the wires to the first stage. A bus's skew is the spread of launch latency plus bit delay over its six
bits, so it counts the launch registers' own clock skew as well. The capture clock enters neither figure.

Before commit 407f236 the check's report said "extracted from the routed wires", but the router's timer uses an
extraction only once it has been written as SPEF and read back, and the check did neither, so its figures
carried pin loads and no wire. The loader of the layout checks now writes the extraction as SPEF and reads it
back. Run with the sign-off's SS SPEF read in place of its own extraction, the same script agrees with the fixed
check within 2 ps on every bus.

Results
-------

The figures below come from the ECO layout (``build/spc/eco/eco.odb``) of commit 41b7a60 (``make signoff`` from a clean clone, the fourth whole sign-off run), at SS:

.. code-block:: text

   make gray-buses CHECK_DB=build/spc/eco/eco.odb

Every bus has 6 bits and passes both limits, 600 ps for the worst bit and 100 ps of skew (times in ps). The
first two columns are the check before the fix, without wires.

======  ====  ==============================  =========  =========  =========  =========
Bus     Lane  Direction                       Worst bit  Skew       Worst bit  Skew
                                              no wires   no wires   extracted  extracted
======  ====  ==============================  =========  =========  =========  =========
write0  0     write, lane_clk0 to core_clk    85.6       1.4        99.0       8.4
read0   0     read, core_clk to lane_clk0     74.8       3.0        82.5       3.8
write1  1     write, lane_clk1 to core_clk    84.2       2.0        96.0       3.5
read1   1     read, core_clk to lane_clk1     75.2       0.4        91.6       11.9
write2  2     write, lane_clk2 to core_clk    83.9       1.5        106.0      18.3
read2   2     read, core_clk to lane_clk2     76.9       0.3        89.3       9.5
write3  3     write, lane_clk3 to core_clk    84.0       1.5        123.9      18.6
read3   3     read, core_clk to lane_clk3     75.2       1.3        94.9       15.5
======  ====  ==============================  =========  =========  =========  =========

The worst bit, write3 bit 1, leaves 476 ps of the 600 ps bound, and the worst bus 81 ps of the 100 ps skew
limit. The write buses spread more than the read buses because their launch flops sit in the lane bands at
different distances from the core side's synchronizers.

Lines of ``make gray-buses`` on extracted wires:

.. code-block:: text

   gray buses: parasitics extracted from the routed wires
   Gray pointer buses, skew limit 100 ps (times in ps)
   bus     worst_delay      skew     slack  result
   write0         99.0       8.4      91.6  pass
   read0          82.5       3.8      96.2  pass
   write1         96.0       3.5      96.5  pass
   read1          91.6      11.9      88.1  pass
   write2        106.0      18.3      81.7  pass
   read2          89.3       9.5      90.5  pass
   write3        123.9      18.6      81.4  pass
   read3          94.9      15.5      84.5  pass
   gray buses: PASS, 8 buses of 6 bits within 600 ps and 100 ps of skew

Failures seen
-------------

The check was seen to fail on this layout with ``GRAY_SKEW_LIMIT=2`` (``read0 skew 3.0 ps``, ``FAIL, 1
faults``) and with ``CHECK_DB`` naming a database that does not exist (``FAIL, cannot read ...``), both with a
non-zero exit.

Not checked
-----------

CI runs the same check on the placed layout, where the wires are the placement estimate. The capture clock and
the synchronizers' own settling are outside the check, which the crossings check of the sign-off covers by
structure.
