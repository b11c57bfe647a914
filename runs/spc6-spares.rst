Spare cells of spc6 (release 2.1)
=================================

Release 2.1 puts 84 groups of spare cells into spc6's layout at the clock tree stage (specification, section
Spare cells), so that a late change of function can be made in metal alone. Everything else is release 2.0's:
the RTL, the synthesized netlist, the floorplan, placement, the settings of every stage and the sign-off
configuration. ``make spc6-gds`` builds the layout in ``build/spc6`` with ``SPARE_CELLS=1`` in every stage's
stamp, and ``make spc6-release-2.0`` builds release 2.0's in ``build/spc6-2.0`` with ``SPARE_CELLS=0``.

The layout of this record was built at commit f0b4013 (DEF SHA-256 44b4ea86b2cc). Release 2.0's layout was
rebuilt from the same commit in its own folder and matched its hash:

.. code-block:: text

   make spc6-release-2.0
   sha256sum --strict -c flow/spc6/release-2.0.sha256
   build/spc6-2.0/eco/eco.def: OK

.. image:: spc6-routed.png
   :alt: Routed spc6 release 2.2 (release 2.1 with the crossing ECO): lane buffers on the west edge, six slices
         of four banks against the north and south edges, mode table in the north-east corner, the 84 spare
         groups marked in red

``make spc6-picture`` drew the routed layout (now release 2.2's, whose spares are release 2.1's) and marked
each 5 um tile that holds a spare in red (``scripts/mark_picture.py``). The committed picture is that file
scaled to 1,400 pixels and 64 colours by ImageMagick's ``convert``.

The spare stage
---------------

The tree stage's log gives the row area, the grid and the groups added for the regions and the distance bound:

.. code-block:: text

   Spare cells: 28789 um2 of row area outside the memories and halos, 74 groups on a 20.0 um grid
   Spare cells: region lane0, box 4.8 110.7 11.4 126.4 um, 2 groups (2 added)
   Spare cells: region lane1, box 2.0 76.1 10.9 98.3 um, 2 groups (2 added)
   Spare cells: region lane2, box 2.4 41.9 11.1 84.2 um, 2 groups (2 added)
   Spare cells: region registers, box 179.7 113.7 256.7 133.9 um, 2 groups (1 added)
   Spare cells: 3 groups added where a row point lay over 22 um from every group, 28873 points
   Spare cells: 84 groups of 14 cells, 1176 cells, inputs tied and dont_touch

The other regions held enough groups from the grid: lane 3 3, the scheduler 3, engine slices 0 and 5 3 each,
engine slices 1 to 4 7 each, the summing stage 8. Each later stage counted the spares against the tree stage's
list when it saved, and none changed:

.. code-block:: text

   build/spc6/grt/grt.log:Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch
   build/spc6/route/route.log:Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch
   build/spc6/eco/eco.log:Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch

The first build of the stage had no distance pass and placed 78 groups. The floorplan check's distance item
failed on its final layout, with 192 row points over 25 um from every group (31.04 um at worst, at 221.1 1.1
um). They lay at the south ends of engine 0's and engine 5's channels and at the north end of engine 0's,
where the 20 um tiles are mostly memory and get no group, while the groups moved off the halos landed near
31 and 111 um. The stage now adds a group at the farthest row point until no point lies more than 22 um from
a group, keeping 3 um for legalization. That added 3 groups, and the worst point is now 19.78 um from a group.
The same build showed that lane 0, lane 1 and the register block held exactly two groups at their boxes' edges,
so a group now counts in a region only 2 um inside its box.

Stages
------

=========  ========  ==============  ===========  ===========  ===========================================
Stage      Time      Setup SS (ps)   Hold SS      Hold FF      Note
=========  ========  ==============  ===========  ===========  ===========================================
place      38 s      -               -            -            63.0% utilization, as release 2.0
cts        58 s      +20.8 (+14.3)   +16.6        +5.1         the spares go in before the stage's repair
grt        32 s      +16.9 (+33.8)   +21.1        +5.2         global routes
route      54 s      +55.0 (+67.4)   -27.1        -24.1        extracted wires; 0 unrouted, 0 markers
eco        59 s      +13.6 (+33.9)   +20.3        +5.0         extracted wires; 0 unrouted, 0 markers, 0 shorts
=========  ========  ==============  ===========  ===========  ===========================================

Release 2.0's figures from the rebuild in ``build/spc6-2.0`` are in parentheses. The stage times are from the
build beside other work. The flow's own timing of the ECO stage gives 20 ps less setup slack than release 2.0's,
while hold is the same.

Checks of the spares
--------------------

The floorplan check (``make spc6-check-floorplan``) reads the placed database, as before, and then the final
one with its spare items:

.. code-block:: text

   pass  utilization: 65.3% (63 +-3), 119699 cells
   pass  spare_count: 84 groups, at least 72 for 28789 um2 of row area outside the memories and halos (one per 400 um2)
   pass  spare_mix: 0 groups or spares off the 14-cell mix
   pass  spare_inputs: 0 of 2352 spare inputs off their group's TIELO net
   pass  spare_outputs: 0 of 1092 spare outputs loaded or off their net
   pass  spare_flops: 0 of 168 spare flops in a chain or tree (D, SI, SE and CLK tied low, QN unloaded)
   pass  spare_keepout: 0 spares within 1.08 x 1.08 um of a memory
   pass  spare_region/lane1: 2 groups in 2.0 76.1 11.3 98.3 um (at least 2)
   pass  spare_region/registers: 2 groups in 179.7 113.7 256.7 133.9 um (at least 2)
   pass  spare_distance: 19.78 um from a row point to its nearest group at most (25 um), at 213.1 138.1 um, 28873 points
   pass  spare_fixed: 0 of 1176 spares not dont_touch or not FIRM
   pass  scan_flops: 0 functional flops without scan, 0 scan flops outside every chain, 168 spare flops exempt with their clock tied
   floorplan check: 0 failed
   spc6 floorplan check: placed layout status 0, final layout status 0

The other regions hold 3 to 9 groups. ``make spc6-spares-bad`` writes three bad copies of the final layout and
requires each to fail its own items, and the scan trace to report the clocked flop:

=======================================  ================================================================
Bad copy                                 Result
=======================================  ================================================================
group 76 removed (one of two in lane 1)  FAIL spare_region/lane1: 1 groups (at least 2)
spare_00_nand2_0/A left floating         FAIL spare_inputs: 1 of 2352 spare inputs off their group's TIELO net
spare_00_sdfh_0/CLK on a core_clk leaf   FAIL spare_inputs, spare_flops and scan_flops (1 scan flop
net                                      outside every chain, 167 exempt); scan trace: SI from a tie cell,
                                         SE not from scan_en, 1 scan flop on no chain
=======================================  ================================================================

``make spc6-spare-census-bad`` copies the tree stage's list and changes spare_05_nand2_0 in four copies of the
final layout. The census stopped each:

.. code-block:: text

   Spare cells: 1175 in this stage, 1176 in the tree stage's list, 1 removed, 0 resized, moved or no longer dont_touch
   census case removed: stopped as it should: spare cells changed in this stage
   census case resized: stopped as it should: spare cells changed in this stage
   census case moved: stopped as it should: spare cells changed in this stage
   census case undone: stopped as it should: spare cells changed in this stage

The layout database itself refused to remove, rewire or move a spare while it was dont_touch or FIRM
(ODB-0362, ODB-0372, ODB-0359), so the bad copies lift those flags first.

Equivalence and scan
--------------------

The equivalence check of the ECO netlist with the spc6 RTL (``make spc6-equivalence``) passed in 103 s with
the spares in: they drive nothing, so no compared output sees them. The scan chain script leaves out the 168
flops with a tied clock and traces the same 12 chains of 20,967 flops as release 2.0:

.. code-block:: text

   scan: 534107 cells, 20967 scan flops, 22 flops without scan
   scan: 168 scan flops with a tied clock left out of the trace
   scan: SCAN SHIFT PASS: 12 chains, 20967 flops, 1740 s

Before the script knew spare flops, the first build's netlist gave 158 faults from its 156 spare flops (their
SI from a tie cell, SE not from scan_en, on no chain). The script now leaves a flop out only while its clock
is tied, and the bad copy with a clocked spare flop shows that such a flop is reported again.

Whole sign-off run
------------------

``make spc6-full-signoff SIGNOFF_FLAGS=--record`` ran on the layout of commit f0b4013 (four cores, beside CI, the
views and the scan shift simulation for part of its time). It took 1 hour 50 minutes, and the process tree peaked
at 21.3 GB, sampled every 20 s. It renewed spc6's row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 1344 s
   PASS  electrical   13 of 13 items passed, 4318 s
   PASS  slack        42 of 42 items passed, 4327 s
   PASS  constrained  19 of 19 items passed, 5682 s
   PASS  drc          3 of 3 items passed, 6352 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spc6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spares needed no entry in the sign-off configuration. The structure check (constant outputs, unread inputs,
undriven nets), the equivalence and RTL checks, the electrical check with the 28-pin tie nets, the constrained
check with the 168 spare flops' clocks tied, and LVS took them as built.

==================================  ===============================  ===============================
Figure                              Release 2.0 (3cee417ec771)       Release 2.1 (44b4ea86b2cc)
==================================  ===============================  ===============================
Spare cells                         none                             84 groups, 1,176 cells, 150.6 um2
Cells placed (sign-off)             112,503                          113,618
Cell area                           16,854.7 um2                     16,934.9 um2
Utilization at the end              65.1%                            65.3%
Setup slack, func                   SS +45.6, TT +202.6, FF +270.2   SS +14.0, TT +204.9, FF +278.2
Setup slack, shift                  SS +65.8, FF +276.1              SS +70.9, FF +278.2
Hold slack, func                    SS +20.2, TT +10.7, FF +5.5      SS +20.3, TT +10.9, FF +3.7
Hold slack, shift                   SS +20.2, TT +10.2, FF +4.5      SS +20.3, TT +10.3, FF +3.7
core_clk insertion at SS, skew      263.0 to 306.3 ps, 43.4 ps       260.6 to 306.2 ps, 45.6 ps
Lanes at SS, worst insertion, skew  128.5 ps, 17.5 ps                128.7 ps, 17.0 ps
core_clk mean at the registers, SS  247.5 ps                         247.6 ps
Worst bank pin, clock tree check    344.4 ps (11.4 ps margin)        344.4 ps (11.4 ps margin)
Static IR drop                      1.27% (8.88 mV)                  1.27% (8.87 mV)
Power at the workload               328.8 mW                         328.4 mW
Leakage                             3.97 mW                          3.95 mW
Wire length                         706,896 um                       708,833 um
Router markers, DRC, LVS            0, 0, pass                       0, 0, pass
Workload rate, latency spread       983.05 MS/s, 0.741 ns            983.05 MS/s, 0.741 ns
Mutants, coverage                   96.7% and 85.0%, 99.1%/97.6%     the same
==================================  ===============================  ===============================

Slacks in ps. Release 2.0's figures are from its whole run with ``--record`` (``runs/spc6-signoff.rst``, section
Release layout) and its release-bar run. The spares cost 31.6 ps of setup slack at SS in func mode. The worst
paths stay inside the engines, the NCO's phase register after a mode switch and the PLL's detector, where the
groups in the slices' channels took room that the repair had used. Hold at FF lost 0.8 ps. Leakage came out
0.02 mW lower, because the repair's own cells differ between the two layouts; the change was not broken down. The
figures were read from the run's report; the clock figures come from ``make spc6-clock-corners`` on its
parasitics.

Own checks
----------

=============================================  ========  ===================================================
Check                                          Result    Figures
=============================================  ========  ===================================================
make spc6-check-floorplan                      pass      placed and final layouts, 0 failed; spare items
                                                         as above
make spc6-spares-bad, spc6-spare-census-bad    pass      every bad copy failed its own items
make spc6-release-2.0                          pass      build/spc6-2.0/eco/eco.def matches 3cee417ec771
make spc6-clock-tree                           pass      48 bank pins, worst 344.4 ps low phase (11.4 ps
                                                         margin) at gen_engine[4] bank 3; core_clk 258.3 to
                                                         301.9 ps, skew 43.6 ps on extracted wires
make spc6-clock-corners                        pass      core_clk late 260.6 to 306.2 ps at SS with the
                                                         memory pins, skew 45.6 ps; lanes at most 128.7 ps,
                                                         skew at most 17.0 ps; TT 196.5 to 230.8 ps, FF
                                                         159.7 to 190.1 ps
make spc6-views                                pass      abstract 284 pins to 1 nm, every routed shape
                                                         inside; models within 2.1 ps of flat timing over
                                                         8,856 figures, at most 1.1 ps optimistic
make spc6-gray-buses                           pass      8 buses, worst bit 129.0 ps (write3), skew 21.9 ps
                                                         (read3)
make spc6-scan-shift                           pass      12 chains, 20,967 flops, 168 spare flops left out
make spc6-slvt                                 pass      final netlist 8.22%, synthesized 3.39%
make spc6-equivalence                          pass      ECO netlist equal to the spc6 RTL, 103 s
=============================================  ========  ===================================================

The views were written again after ``constraints/spc6_chip.sdc`` took this run's mean arrivals (at most 0.4 ps
from release 2.0's). The latency, four-state and latency-repeatability checks read the RTL, which release 2.1
leaves as it was, and passed in CI and in the whole run's bench (spread 0.741 ns). Not run on release 2.1 yet:
``make signoff`` from a clean clone and the release bars (``make release-spc6``).

Release bars
------------

``make release-spc6`` ran the sign-off with the release bars on the same layout (working tree at commit 9b02474),
beside CI from a fresh clone for its first 17 minutes. It took 1 hour 33 minutes and peaked at 21.4 GB.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5571 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
