Releases 1.2 and 2.2: the elastic buffer crossing mend
=======================================================

Releases 1.2 (spc) and 2.2 (spc6) mend two faults in the crossings of the elastic buffers
(``spc_elastic_buffer``), which releases 1.1 and 2.1 both carry. This record gives the faults, the mend, the
tests before and after it, why each level took an ECO on its routed layout, the ECO stages and the sign-off of
both layouts. The specification gives the mended behaviour (sections Buffer entry, Crossings, Resets, and ECOs
of releases 1.2 and 2.2) and the verification plan the new tests (section Buffer crossing runs).

.. image:: crossings-spc6.png
   :alt: spc6's release 2.2 layout with red boxes on the 5 um tiles that hold cells added by the ECO: the four
         lane buffers along the west edge, the scheduler in the middle of the die and one tile on the south edge

The faults
----------

1. The lane-side overflow level reached the core through a two-flop synchronizer and drove the buffer's
   overflow output directly. Nothing held it while the buffer's read side was in reset, as the lock level is
   held, so the scheduler's event detector saw a rising edge in the first core cycle after core_rst_n whenever
   the lane side still held an old level: with its lane clock stopped after an overflow, at a power-up before
   any lane clock ran, or when the lane side left its own reset some lane cycles after the core side. ERRORS
   then showed an overflow that no traffic after the reset had caused.
2. The read pointer's Gray register was loaded from the next read pointer in one step. A flush (the reference
   lane at a restart, every other lane while the reference lane has no head) or a fall of the core's lock moves
   the read pointer to the write pointer, by up to 31 entries, so the Gray code that crosses to the lane side
   changed in up to six bits at once. A lane edge within the bits' skew could capture a pointer that the core
   never held, and some such captures show a full buffer: the receiver drops a sample, unlocks and sets its
   overflow level for a flush that lost nothing.

The mend
--------

``eco/crossings-rtl.patch`` changes ``rtl/spc_elastic_buffer.sv`` of release 1.1's patched sources, and spc6's
sources are built from the same patched files:

* ``overflow = overflow_core && !read_side_reset``: the synchronized overflow level reads 0 while the read side
  is in reset, which covers the core reset, a lane side that is not yet out of its own reset and a stopped
  lane clock, as for the lock level.
* A 6-bit register ``cross_pointer`` follows the read pointer one entry per core cycle
  (``cross_next = cross_pointer == read_next ? cross_pointer : cross_pointer + 1``), and ``read_gray`` is
  registered from ``to_gray(cross_next)``, so the code that crosses changes in one bit per core cycle at most.
  After a flush of N entries it reaches the read pointer N core cycles later (31 at most, about seven lane
  words); until then the lane side sees the buffer fuller than it is, which is safe, since a full buffer needs
  32 entries and a flushed buffer holds none. The copy is reset with the read side.

Both are invisible at the ports but for the faults: the buffer budget, latencies and Gray bus targets of the
specification are unchanged. Each level gains 24 flops (six in each lane's buffer).

Tests before and after the mend
-------------------------------

The tests are in ``eco/crossings-tb.patch`` and ``eco/crossings-tests.patch``. The runs below were made again
for this record at commit 51f4e91: "before" on a copy of release 1.1's patched sources with both test patches
and without ``eco/crossings-rtl.patch``, "after" on ``build/eco1/src``, which ``make eco-src`` builds with all
of them. The simulator ran the design bench and the four-state check with seed 1 on four threads, and Verilator
the unit bench.

``+test=core_reset +seed=1`` of the design bench, at the ports:

.. code-block:: text

   before:
   [8540.0 ns] core_reset: lane 0 overflowed, ERRORS 0x00001010
   ERROR 8830.0 ns: ERRORS 100 ns after a core reset with lane 0's clock stopped after an overflow: 0x014 read
     0x00000010, expected 0x00000000 (mask 0xffffffff)
   ERROR 9130.0 ns: ERRORS 400 ns after a core reset with lane 0's clock stopped after an overflow: 0x014 read
     0x00000010, expected 0x00000000 (mask 0xffffffff)
   ERROR 10310.0 ns: ERRORS 100 ns after a core reset with lane 2's clock stopped after an overflow: 0x014 read
     0x00000040, expected 0x00000000 (mask 0xffffffff)
   ERROR 11720.0 ns: ERRORS 100 ns after a core reset of 0.3 ns while lane 3 overflowed: 0x014 read 0x00000080,
     expected 0x00000000 (mask 0xffffffff)
   ...
   ERROR 16280.0 ns: ERRORS 100 ns after a core reset of 6.0 ns while lane 3 overflowed: 0x014 read 0x00000080,
     expected 0x00000000 (mask 0xffffffff)
   BENCH FAIL (9 errors)
   after:
   [10610.0 ns] core_reset: a core reset of 0.3 ns while lane 3 overflowed
   ...
   BENCH PASS

Before the mend the four reads after the stopped-clock resets (lanes 0 and 2, at 100 and 400 ns) and the
resets of 0.3, 1, 2, 4 and 6 ns failed; the reset of 8.5 ns came out clean, as the fault's own analysis says.
Over 50 seeds the 6 ns reset failed in 31 and 8.5 ns in none; after the mend all 50 seeds passed (session runs
of the test patch, not repeated for this record).

The four-state reset check (``tests/xcheck``), which now starts with no lane clock and requires the first read
of ERRORS to be exactly 0:

.. code-block:: text

   before:
   xcheck: 345.0 ns: read ERRORS = 000000x0 (pslverr 0)
   xcheck: 345.0 ns: ERRORS reads 000000x0 before any lane clock ran, expected 0
   xcheck: 11 errors
   XCHECK FAIL
   after:
   xcheck: 345.0 ns: read ERRORS = 00000000 (pslverr 0)
   XCHECK PASS

The front end unit bench (``tests/unit/spc_frontend_tb.sv``), which checks the read pointer's Gray register on
every core edge:

.. code-block:: text

   before:
   47291.8 ns: lane 0 flushed with 22 entries, read pointer 26, write pointer 48
   47292.6 ns: lane 0 read pointer Gray code 010111 to 101000, 6 bits changed
   read pointer crossing: 679465 edges checked, 122545 changes, 18 with more than one bit
   read pointer crossing: 18 changes could be captured as a pointer never held, 2 as a full buffer
   read pointer crossing: first capture that shows a full buffer: lane 0 at 47292.6 ns, 010111 to 101000,
     capture 011000 (pointer 16) at write pointer 48
   read pointer crossing: 4 flushes and 1 lock falls with 17 or more entries
   BENCH FAIL: 18 errors
   after:
   read pointer crossing: 679465 edges checked, 122775 changes, 0 with more than one bit
   read pointer crossing: 0 changes could be captured as a pointer never held, 0 as a full buffer
   read pointer crossing: 4 flushes and 1 lock falls with 17 or more entries
   BENCH PASS

The unit bench's own guard, which requires at least one flush and one lock fall of 17 or more entries, failed as
it should on a copy of the bench with the lane skews set to zero.

Why an ECO on each level
------------------------

spc's release 1.2 is release 1.1's ECO (the adaptation hold) and the mend together, as one ECO on release
1.0.1's routed layout (DEF a43e6d99f4e8), the same start as release 1.1.

For spc6 a new layout run was tried first, from the mended sources with release 2.1's flow and spare cells. Its
spare stage stopped at the clock tree with "spare region lane1: no free row point", because the 24 new flops
took the last free sites of a lane region. Once the spare script was let past that (the change was not kept),
the layout reached setup +28.1 ps, but the clock tree check failed with eight faults of the form
"gen_engine[1]...bank[3]...rclk loses 14.3 ps after ... u_clock_gate" against its 14 ps bound, at engines 1 and
4: the tree builder had rebuilt the gated subtrees with an extra level (210 leaves). The bank pins' width,
343.1 ps, still passed. Rather than reopen the tree's pulse-width budget for a change of 24 flops and some
hundred gates, release 2.2 is an ECO on release 2.1's routed layout (DEF 44b4ea86b2cc), which keeps its tree,
its spare cells and everything the sign-off froze.

ECO stages
----------

``flow/eco1.tcl`` serves both levels (``make eco1``, ``make spc6-eco1``, 8 threads), with the steps of release
1.1's ECO (Release 1.1 ECO record, section Stage): synthesis of the patched sources, the changed cones found by
``scripts/eco_cones.py``, the cones and new flops copied in, the dead gates swept, new cells legalized with every
start cell locked, new flops on the clock leaf and scan chain of their nearest flop, repair of the new cells and
nets only, incremental routing and fill. Figures from the builds of ``make signoff`` at commit 51f4e91:

.. image:: crossings-spc.png
   :alt: spc's release 1.2 layout with red boxes on the 5 um tiles that hold cells added by its ECO: the lane
         buffers at the west edge, the scheduler in the middle and the register column near the north edge

=================================  ==============================  ==============================
Figure                             spc, release 1.2                spc6, release 2.2
=================================  ==============================  ==============================
start layout                       release 1.0.1, a43e6d99f4e8     release 2.1, 44b4ea86b2cc
endpoints compared                 17,525                          25,072
changed endpoints                  41 (24 read_gray, 8 overflow    32 (24 read_gray, 8 overflow
                                   events, 9 of the hold)          events)
new flops                          29 (24 cross_pointer, 5 hold)   24 (cross_pointer)
cone cells                         531                             422
dead gates swept                   69                              43
setup repair on the new cells      -85.1 ps at the start, 399      -89.2 ps at the start, 445
                                   resized, 6 buffers              resized, 68 buffers, 13 removed
cells added (sign-off's frozen     568 (goal 650)                  503 (goal 600)
check)
nets rerouted                      1,123 (goal 1,800)              779 (goal 1,500)
legalizing moves                   117 cells over up to 12 rows    146 cells over up to 12 rows
                                   (10.3 um at most)               (13.4 um at most)
spare cells                        none                            1,176 kept, unchanged at every
                                                                   step (census)
router markers, shorts, unrouted   0, 0, 0                         0, 0, 0
stage setup SS / hold FF           +36.1 ps / +5.6 ps              +9.8 ps / +5.2 ps
layout (ECO DEF SHA-256)           c617d4e6c2df                    0b1bccccf2ce
=================================  ==============================  ==============================

The setup repair began at -85 to -89 ps on the new path to each read_gray bit (read pointer select, the
copy's compare and increment, and the Gray encoding in one core cycle), and resizing the new cells and
buffering their nets closed it. spc6's stage setup fell from +13.6 ps (release 2.1) to +9.8 ps on an unchanged
path, engine 2's NCO phase register, whose neighbourhood the router touched.

The first whole sign-off run of the ECO configuration of spc stopped in the parasitics, power and IR checks with
"instance gen_lane\[2\].u_buffer.cross_pointer\[3\]$_DFF_P_:SI not found": the stage had created the new flops
under their plain names, where the netlist writes them escaped. The stage now creates them with the escaped
name (commit 6ade0ec), as synthesis names them.

Slack of the changed paths
--------------------------

Worst slack of each class in the whole sign-off runs, read by ``scripts/eco_slack_record.py --classes
crossings`` from the runs' endpoint tables, in ps. For spc, "before" is release 1.0.1's run and "after" release
1.2's, both in the same ``make signoff``; spc6's start layout had no whole run in it, so its columns give release
2.2 only; release 2.1's recorded figures were +14.0 ps of setup at SS and +3.7 ps of hold at FF.

==========================================  ======  ======  ======  ======  ======  ======
Class (func mode)                           spc SS          spc FF          spc6    spc6
------------------------------------------  --------------  --------------  ------  ------
(setup / hold)                              before  after   before  after   SS      FF
==========================================  ======  ======  ======  ======  ======  ======
read pointer Gray registers (24), setup     81.5    40.2    314.0   229.8   28.7    215.3
read pointer Gray registers, hold           88.2    62.0    40.1    25.2    75.6    32.3
overflow event registers (8), setup         180.4   144.8   411.4   406.6   268.2   480.8
overflow event registers, hold              65.9    70.0    27.7    29.4    97.6    43.2
crossing copies' inputs (24, new), setup    -       57.6    -       242.7   62.5    231.3
crossing copies' inputs, hold               -       92.7    -       43.0    96.8    47.4
paths from the crossing copies, setup       -       575.5   -       645.3   573.7   645.5
paths from the crossing copies, hold        -       52.9    -       21.7    48.6    19.9
every endpoint, setup                       37.2    37.1    263.6   229.8   8.7     215.3
every endpoint, hold                        19.3    19.3    3.8     3.8     20.2    3.7
==========================================  ======  ======  ======  ======  ======  ======

The read pointer's Gray registers lost 41 ps of setup on spc, since their input now passes the copy's compare
and increment, and they keep 28.7 ps on spc6, where the stage started at -89 ps. spc's worst path is the
release's own, engine 2's NCO to a bank address (+37.1 ps against +37.2 ps). spc6's worst, +8.7 ps against
+14.0 ps on release 2.1, is engine 2's NCO phase register from the mode table's frequency word, an unchanged path
(the next is +20.1 ps). Hold at FF binds where it did before: on spc at the bus input pwdata[8] into the
register block, on spc6 at a scan input in engine 1 (+3.7 ps, release 2.1 +3.7 ps). The shift mode's classes are
in the script's output and bind nowhere (setup above 9 ns on the changed registers, hold as in func).

Whole sign-off runs
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the project's folder at commit 51f4e91 with an empty build folder
(the working tree held only edits of records and of the slack script, which no step reads). It built the four
layouts in 220 s, each DEF equal to its committed hash, and then ran the three lanes. It ended with ``signoff:
every step passed`` after 6,110 s (1 hour 42 minutes). The machine's used memory, sampled every 5 s, peaked at
27.6 GB, with the mutant proofs of section Mutants below running beside it.

.. code-block:: text

   signoff: layouts passed after 220 s
   SIGNOFF PASS spc6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: spc6-full-signoff passed in 3552 s, ended at 3772 s
   SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: full-signoff passed in 995 s, ended at 4784 s
   SIGNOFF PASS spc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: eco1-full-signoff passed in 1299 s, ended at 6098 s
   signoff: wall time 6110 s
   signoff: every step passed

The record check is not applicable in a run with ``--record``, which writes the rows instead: spc's row came out
unchanged, and the rows of spc_eco1 and spc6 now hold the figures below. Figures of the two ECO layouts:

==============================  ==============================  ==============================
Figure                          spc_eco1 (release 1.2)          spc6 (release 2.2)
==============================  ==============================  ==============================
frozen                          568 added, 69 removed, 0        503 added, 43 removed, 0
                                moved or resized, 1,123 nets    moved or resized, 779 nets
                                rerouted; pins, order, outline  rerouted; pins, order, outline
                                and clock tree 0 changes        and clock tree 0 changes
goals                           5 of 5 (650 cells, 1,800 nets)  5 of 5 (600 cells, 1,500 nets)
setup SS, func / shift          +37.1 / +42.4 ps                +8.7 / +70.6 ps
hold FF / SS                    +3.8 / +19.3 ps                 +3.7 / +20.2 ps
synthesis, placed cells         67,836, 77,939                  98,256, 114,078
utilization (sign-off)          65.2%                           65.5%
power at TT, IR drop            227.2 mW, 1.34% (VSS)           328.5 mW, 1.27% (VSS)
router markers, DRC, LVS        0, 0, pass                      0, 0, pass
rtl, points on random cycles    147 of 46,789                   215 of 67,117
coverage, by the design bench   99.7% lines, 97.9% branches     99.7% lines, 97.9% branches
mutants, design bench           27 of 30, 18 of 20              27 of 30, 17 of 20
mutants, with the extra bench   29 of 30, 18 of 20              29 of 30, 17 of 20
survivors                       13 (all), 101, 107 (control)    14 (all), 101, 106, 108 (control)
==============================  ==============================  ==============================

The pulse-width items judged register clock pins only, and the timer's pulse-width report was empty in both
runs, as before (``signoff/pending``, row ``bank-pulse-width``); the clock tree checks below stand in.

Mutants
-------

The survivors are the known changes under new numbers (verification plan, section Buffer crossing runs).
``make mutant-proofs-eco1`` on release 1.2's patched RTL passed 106, 13 and 100 (the harnesses of release 1.1's
numbers; 38 s, 485 s and 2 s), and ``make mutant-proofs-spc6`` passed spc6-100 in 215 s, with its control giving
a counterexample. Both ran beside ``make signoff`` at commit 51f4e91 (9 min and 3 min 53 s).

Own checks
----------

Every own check of both levels ran in ``make signoff`` on the ECO layouts and the patched sources:

======================  ========================================  ========================================
Check                   release 1.2 (``eco1-*``)                  release 2.2 (``spc6-*``)
======================  ========================================  ========================================
layouts' hashes         a43e6d99f4e8, c617d4e6c2df                44b4ea86b2cc, 0b1bccccf2ce
views                   every check passed; models within 1.6 ps  every check passed; models within 2.1 ps
                        of flat timing over 8,856 figures         of flat timing, within bounds
unit benches            BENCH PASS (engine, front end)            (run on spc's patched sources)
xcheck                  XCHECK PASS                               XCHECK PASS
latency                 7 and 11 cycles                           7, 11 and 14 cycles
slvt                    10.92% of the final netlist               8.45% of the final netlist
check-floorplan         0 failed                                  0 failed, spare items passed (84 groups,
                                                                  19.78 um), utilization 65.5%
spares-bad, census-bad  -                                         every bad copy failed on its own items
gray-buses              123.9 ps worst bit, 18.7 ps worst skew    129.7 ps worst bit, 20.6 ps worst skew
clock-tree              32 bank pins, 337.8 ps at the worst       48 bank pins, 344.4 ps at the worst;
                                                                  gates 355.1 ps, loss 13.4 ps (14 ps)
clock-corners           core_clk 274.2 ps, skew 42.9 ps at SS     core_clk 306.2 ps, skew 45.6 ps at SS
scan-shift              12 chains, 14,605 flops, longest 2,041    12 chains, 20,991 flops, longest 2,954
equivalence             EQUIVALENT (27 s of proof)                EQUIVALENT
bench-latency           spread 0.74 ns                            spread 0.741 ns
======================  ========================================  ========================================

The views of spc6 were written again after the run, because ``constraints/spc6_chip.sdc`` takes its arrival
table from the sign-off's clock_arrival figures of the layout, and release 2.2's differ from release 2.1's by
0.1 ps in four places (core_clk at SS, TT and FF, lane_clk1 at FF). ``make spc6-views`` passed again with the
renewed table (models within 2.1 ps of flat timing, at most 1.1 ps optimistic). The clock tree check of release
2.1's layout, run beside, gave the same gate figures, 355.1 ps and 13.4 ps.

Release bars
------------

After ``make signoff``, the release bars ran on the same two ECO layouts in the same folder, at commit 872cbeb,
one after the other: ``make release-eco1`` beside CI (below), then ``make release-spc6`` alone. At a release
only the design's own bench counts for mutants and coverage.

.. code-block:: text

   make release-eco1:  SIGNOFF PASS spc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
                       record 17 of 17 items passed; 19 min 27 s
   make release-spc6:  SIGNOFF PASS spc6: 30 passed; not applicable: antenna, rebuilt, levels, faults
                       record 17 of 17 items passed; 55 min 1 s

By the design's bench alone, release 1.2 caught 27 of 30 and 18 of 20 (survivors 13, 18, 20; 101, 107) and
release 2.2 27 of 30 and 17 of 20 (14, 18, 20; 101, 106, 108), against bars of 26 and 14. The machine's used
memory peaked at 38.6 GB, with CI and ``make release-eco1`` running together.

make signoff from a fresh clone
-------------------------------

``make signoff`` then ran in a fresh clone of commit 6b366e5 (the sources of 51f4e91, with the arrival table of
spc6's chip constraints and the records) with an empty build folder, alone on the machine. It rebuilt the
four layouts byte for byte and ended with every step passed after 5,898 s (1 hour 38 minutes); the machine's
used memory peaked at 30.0 GB. Outside the project's folder the lock check is not applicable, and the record
check compared every figure with ``runs/signoff.csv``:

.. code-block:: text

   signoff: layouts passed after 206 s
   SIGNOFF PASS spc6: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spc_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff: wall time 5898 s
   signoff: every step passed

CI
--

A fresh clone of commit 872cbeb, which first held this record, ran ``.ci/run`` with an empty ``HOME`` beside the
release-bar run of release 1.2 and passed in 664 s (spc's steps 619 s, spc6's 664 s), with all four layouts
matching their hashes (Continuous integration, section At releases 1.2 and 2.2).

Not run
-------

* A gate-level or timing simulation of the crossing itself. The unit bench checks the Gray code at the register
  that feeds the synchronizer, and the Gray bus check bounds the bits' skew; no run captures a code mid-change.
* The 50-seed sweeps of ``+test=core_reset`` were run once, with the test patch, before and after the mend, and not
  repeated for this record.
* The mutant proofs of the four-engine harnesses at six engines.
