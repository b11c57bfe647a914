Clock trees
===========

The clock tree stage (``flow/cts.tcl``) builds each of the six trees from a CKINVDCx16 root placed at its clock
pin, with BUFx4 to BUFx12f cells below the root. It takes the 41 memory clock pins off their nets before the
builder runs, and then hangs each memory on a copy of the nearest leaf driver of its clock. A first tree with
CKINVDC cells on every level met insertion and skew but took 40 to 60 ps off the template banks' high phase,
because the timer's pulse-width check pairs the late rising edge with the early falling edge and those cells'
input capacitance differs by about 25% between the two. Buffers below the root fixed it (worst bank high phase
299.6 ps before and 334.0 ps after, at placement). Hold repair at FF took 3,498 buffers.

What the clock figures count
----------------------------

Three sets of clock figures describe the ECO layout, and each counts something else. All three measure from the
clock's edge at its port, so they include the BUFx2 driver model that the constraints put on every input and
the net to the root (19.5 ps early and 29.2 ps late at the core_clk root's input at SS). All three apply the
constraints' derates of 0.95 (early) and 1.05 (late) to cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - Sign-off figures ``clock_latency_ns`` and ``clock_skew_ns``
     - ``make clock-tree``
     - ``make clock-corners``
   * - Sinks
     - register clock pins only (14,138 on core_clk), without memory and clock gate pins
     - register and memory clock pins (14,138 and 37 on core_clk), without clock gate pins
     - registers, memory pins and clock gate pins, each group reported apart
   * - Value at a sink
     - midway between the early and the late latency
     - late latency of the rising edge
     - early and late latency, and their midpoint
   * - Figure
     - mean over core_clk's registers (latency), and latest minus earliest of them (skew)
     - minimum, maximum and spread for each clock
     - minimum, maximum and spread for each clock and group
   * - Corner
     - SS (the means at TT and FF stand as ``clock_arrival_*_ns``)
     - SS
     - SS, TT and FF, one session each
   * - Wires
     - extracted, the run's own SPEF
     - extracted in its own session (none before commit 407f236)
     - extracted, the SPEF of the whole sign-off run
   * - core_clk at SS
     - 224.7 ps mean, 24.85 ps skew
     - 229.8 to 270.0 ps, 40.2 ps skew (150.3 to 191.6 ps, 41.3 ps before the fix)
     - 231.3 to 273.9 ps, 42.7 ps skew

``make clock-tree`` (run as ``make clock-tree CHECK_DB=build/spc/eco/eco.odb``) extracts the routed wires in
its own session. Before commit 407f236 the router's timer never used that extraction, because it takes
extracted wires only once they have been written as SPEF and read back, and the check did neither. Its figures
then carried pin loads and no wire, although its report said "extracted from the routed wires", which is why
its latest sink (191.6 ps) came out below even the sign-off's mean. The loader of the layout checks now writes
the extraction as SPEF and reads it back, and the check gives core_clk 229.8 to 270.0 ps and 40.2 ps of skew,
within 4 ps of ``make clock-corners`` on the sign-off's SPEF. The Gray pointer bus check shares the loader and
had the same fault (Gray pointer buses record).

The Colesberg-SPC specification, section Clock trees and power, limits insertion to 380 ps and skew to 60 ps on
core_clk and on each lane clock at SS, and has the memory clock pins join the register tree. The targets are
therefore judged on the late latency at SS, over register and memory pins together, on extracted wires. These
are the ``all`` rows of ``make clock-corners`` at SS. The sign-off judges clock-pin slew and the spread of the
port registers around their mean, and only records its two figures. They fall short of the targets' figures for
three reasons:

* The midpoint takes half the derate spread off the late latency. The core_clk registers' latest late latency
  is 259.4 ps, and their latest midpoint 234.7 ps.
* A memory pin is the latest sink of every tree that has one. On core_clk the memory pins raise the late
  spread from 28.1 ps (registers alone) to 42.7 ps.
* A mean says nothing of the latest sink.

Results
-------

The figures below come from the ECO layout (``build/spc/eco/eco.odb``) of commit 41b7a60 (``make signoff`` from a clean clone, the fourth whole sign-off run), timed on the
extracted wires of the whole sign-off run on the same layout (``build/signoff-full/parasitics``) by:

.. code-block:: text

   make clock-corners

Each corner runs in a session of its own, because in a session with several corners a pin's arrival is the
worst over all of them. ASAP7 has one set of wire values, so the three SPEF files are the same and the corners
differ by their cell libraries alone. The memories have one typical view at every corner. The midpoints over the
registers match the sign-off's figures at every corner (core_clk 224.7, 168.0 and 136.7 ps mean, 24.8, 19.0
and 16.4 ps skew at SS, TT and FF), so both read the same wires and constraints.

Late latency, minimum and maximum over the sinks, and skew (ps). core_clk and every lane clock pass at SS, and
pclk has no target.

=========  =========  =======  =======  =======  =======  =======  =======  =======  =======  =======
Clock      Sinks      SS min   SS max   SS skew  TT min   TT max   TT skew  FF min   FF max   FF skew
=========  =========  =======  =======  =======  =======  =======  =======  =======  =======  =======
core_clk   registers  231.3    259.4    28.1     174.0    195.1    21.2     142.3    160.4    18.1
core_clk   memories   253.2    273.9    20.8     190.7    208.4    17.7     156.3    172.2    16.0
core_clk   all        231.3    273.9    42.7     174.0    208.4    34.4     142.3    172.2    29.9
lane_clk0  registers  91.0     92.6     1.6      66.7     68.4     1.7      53.1     55.0     1.8
lane_clk0  all        91.0     95.1     4.1      66.7     71.0     4.3      53.1     57.6     4.4
lane_clk1  registers  86.2     87.4     1.3      62.9     64.3     1.4      50.0     51.6     1.6
lane_clk1  all        86.2     100.0    13.8     62.9     74.0     11.1     50.0     59.6     9.6
lane_clk2  registers  92.6     94.8     2.2      67.8     70.3     2.5      54.2     57.1     2.9
lane_clk2  all        92.6     108.1    15.5     67.8     80.3     12.5     54.2     65.0     10.8
lane_clk3  registers  99.9     102.7    2.8      74.2     77.4     3.2      60.1     63.7     3.5
lane_clk3  all        99.9     117.7    17.9     74.2     88.9     14.8     60.1     73.1     13.0
pclk       registers  92.4     100.6    8.2      68.8     74.2     5.5      55.8     59.3     3.6
=========  =========  =======  =======  =======  =======  =======  =======  =======  =======  =======

The lane PHYs' timing rests on the lane clocks, so they are given in full below, early and late (ps). Each lane
tree has 93 registers and one memory pin, the write clock of its elastic buffer, which is that tree's latest
sink at every corner. The four engine clock gates see core_clk at 106.6 to 116.3 ps late at SS.

=========  =========  =============  =============  =============  =============  =============  =============
Clock      Sinks      SS early       SS late        TT early       TT late        FF early       FF late
=========  =========  =============  =============  =============  =============  =============  =============
lane_clk0  registers  68.8 to 69.9   91.0 to 92.6   51.1 to 52.3   66.7 to 68.4   41.2 to 42.6   53.1 to 55.0
lane_clk0  memory     73.7           95.1           55.5           71.0           45.5           57.6
lane_clk1  registers  63.9 to 64.9   86.2 to 87.4   47.4 to 48.6   62.9 to 64.3   38.2 to 39.5   50.0 to 51.6
lane_clk1  memory     76.8           100.0          57.7           74.0           47.0           59.6
lane_clk2  registers  68.6 to 70.7   92.6 to 94.8   51.1 to 53.1   67.8 to 70.3   41.3 to 43.7   54.2 to 57.1
lane_clk2  memory     83.0           108.1          62.5           80.3           51.2           65.0
lane_clk3  registers  74.9 to 77.3   99.9 to 102.7  56.4 to 58.7   74.2 to 77.4   46.2 to 48.9   60.1 to 63.7
lane_clk3  memory     91.1           117.7          69.5           88.9           57.7           73.1
=========  =========  =============  =============  =============  =============  =============  =============

Lines of the SS session:

.. code-block:: text

   clock      sinks       pins early_min early_max  late_min  late_max late_skew  mid_mean  mid_skew  result
   core_clk   registers  14138     188.3     209.9     231.3     259.4      28.1     224.7      24.8  report
   core_clk   memories      37     206.3     224.7     253.2     273.9      20.8     240.0      19.5  report
   core_clk   all        14175     188.3     224.7     231.3     273.9      42.7     224.7      39.5  pass
   core_clk   gates          4      80.8      89.1     106.6     116.3       9.7      98.8       9.0  report
   lane_clk3  registers     93      74.9      77.3      99.9     102.7       2.8      88.8       2.6  report
   lane_clk3  memories       1      91.1      91.1     117.7     117.7       0.0     104.4       0.0  report
   lane_clk3  all           94      74.9      91.1      99.9     117.7      17.9      89.0      17.0  pass
   core_clk     273.9 gen_engine[3].u_engine.gen_bank[0].u_bank.u_macro/wclk
   clock corners: PASS at SS, insertion within 380 ps and skew within 60 ps

The memory pins arrive later than the flops, although they hang on copies of leaf drivers. On core_clk their
midpoints average 240.0 ps against the registers' 224.7 ps, and on lane_clk3 the buffer's write clock is 15 ps
behind the latest register. Both stay within the skew limit.

Running the check
-----------------

``make clock-corners`` takes the ECO layout and ``build/signoff-full/parasitics`` by default. You set
``CHECK_DB``, ``CLOCK_PARASITICS`` (a folder with ``SS.spef``, ``TT.spef`` and ``FF.spef``) or
``CLOCK_CORNERS`` to change them, and ``CLOCK_INSERTION_LIMIT`` or ``CLOCK_SKEW_LIMIT`` to try other limits.
Every corner runs even when one fails, and the target fails if any did. A session stops with a FAIL line and a
non-zero exit when an input is missing, when a clock has no tree, when any net of a clock tree has no
parasitics, or at SS when core_clk or a lane clock exceeds a limit. It was seen to fail on these inputs:

=========================================================  ====================================================
Bad input                                                  Result
=========================================================  ====================================================
``CLOCK_PARASITICS`` naming a folder without SPEF files    ``FAIL, cannot read .../SS.spef``
a copy of the SS SPEF without the nets named ``*clk*``     ``core_clk has 724 of its 749 nets without
                                                           parasitics``, then ``FAIL``
the placed database (``build/spc/place/placed.odb``)       ``FAIL, no clock tree on core_clk (a net of it
                                                           drives 3055 pins)``
``CLOCK_SKEW_LIMIT=30``                                    ``core_clk skew 42.7 ps``, ``FAIL, 1 faults at SS``
=========================================================  ====================================================

Template bank pulse width
-------------------------

On extracted wires the template banks' worst high phase is 337.8 ps, 4.8 ps above the 333 ps limit, with
7.4 ps of duty-cycle loss, at ``gen_engine[2].u_engine.gen_bank[2].u_bank.u_macro`` (``make clock-tree``
after the fix). Without wires the check had given 345.6 ps. The loss stays within its 37 ps budget at every
bank. (An earlier version of this record said that the sign-off's own pulse-width check passes at the banks.
It does not judge them: its pulse-width items leave memory clock pins out, as spc6's first whole run showed,
so this check stands in; see the README, Open.)

.. code-block:: text

   gen_engine[2].u_engine.gen_bank[2].u_bank.u_macro/rclk    266.4    259.0     7.4   high   337.8     4.8  pass
   clock tree: PASS, insertion within 380 ps, skew within 60 ps, 32 bank clock pins within 37 ps of loss and 333 ps of pulse width

``make clock-corners`` and ``make clock-tree`` are steps of ``make signoff``.
