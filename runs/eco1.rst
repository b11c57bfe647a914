Release 1.1 ECO: the adaptation hold on release 1.0.1's layout
===============================================================

Release 1.2 builds this ECO again together with the elastic buffer crossing mend, as one ECO on the same start
layout; its record is ``runs/crossings.rst``. The figures below are release 1.1's.

Release 1.1 adds the adaptation hold (specification, section Adaptation hold) as a functional ECO on the routed
layout of release 1.0.1 (ECO stage DEF a43e6d99f4e8...). The RTL, model, testbench and test changes are patches
in ``eco/`` that ``make eco-src`` applies to a copy in ``build/eco1/src``, so the released design still builds
as it is. The stage's figures below come from ``make eco1`` at commit b0ea95d (8 threads). Release 1.1 is commit
014d219: ``make signoff`` from a clean clone there built the same layout byte for byte (DEF 328d9f258ffe...),
and its sign-off and own-check figures are those of that run.

.. image:: eco1.png
   :alt: The ECO layout with red boxes on the 5 um tiles that hold added cells: the register column and scheduler
         near the north edge between engines 2 and 3, and one tile beside engines 0, 1 and 2 each

Stage
-----

``make eco1`` runs these steps in ``flow/eco1.tcl`` and saves a database and DEF after each of them
(``edit``, ``place``, ``scan``, ``repair``, ``eco1``):

#. Synthesis of the patched copy with the release's script (``make eco-synth``): 68,249 cells and 14,603
   registers, 72 cells and 5 registers more than the release.
#. ``scripts/eco_cones.py`` compares the release's synthesized netlist with the new one, endpoint by endpoint
   (register and memory inputs and outputs), by structure, by every input value for cones of up to 22 sources
   and by 1,024 random vectors for the rest. It found 9 changed endpoints and 5 new registers, and gave the
   cones as 110 cells over 72 sources. Of 17,525 endpoints, 6,590 were equal by structure, 6,791 were compared
   over every input value and 4,144 by random vectors. ``response_error`` differs only when the address is 8,
   which random vectors had missed, and the full check found it.
#. The cones and the new flops go into the layout, the changed endpoints move to them, and the 29 gates that
   then drive nothing are swept (``build/eco1/eco/removed.txt``).
#. New cells go to the middle of what they connect to and are legalized with every start cell locked.
   Displacement was 12.3 um at most.
#. Each new flop takes the clock leaf and scan enable of its nearest flop on the ungated core_clk, passing over
   any leaf that clocks a memory, and joins that flop's scan chain ahead of it (``flops.txt``). The new
   flops sit on leaves 64, 72 and 74, none of which drives a bank.
#. Repair on global routes, with every start cell and every net kept but those of the new cells: 1 buffer for
   slew or capacitance and 2 hold buffers.
#. Incremental global and detailed routing, fill, and the checks of every routed stage: 0 router markers,
   0 shorts, 0 unrouted nets.

The stage takes 48 s. The first whole sign-off run of the layout failed its grid check: 581,762 supply pins of
the new fillers were on no net, because the repair's keep marks on every net made the supply connection skip
them. The stage now lifts the marks before fill (commit b0ea95d), and the grid check passes.

=========================  ============  ====================================================
Figure                     Goal          ECO (sign-off's frozen check)
=========================  ============  ====================================================
cells_added                at most 160   118 (110 cone cells, 5 flops, 3 repair buffers)
cells_removed                            29, each listed under ``[frozen] except``
cells_moved, resized                     0, 0
clock tree                               unchanged but for the 5 new flops, each listed under ``except``
nets_rerouted              at most 500   350
=========================  ============  ====================================================

The goals come from the patch's synthesized size (specification, section Release 1.1 ECO). A trial of the
stage ran before they were written down.

Slack before and after
----------------------

Worst slack of each class in the whole sign-off run of release 1.0.1 (before) and of the ECO (after), read by
``scripts/eco_slack_record.py`` from the runs' endpoint tables, in ps:

==========================================  ======  ======  ======  ======  ======  ======  ======  ======
Class                                       func SS         func FF         shift SS        shift FF
------------------------------------------  --------------  --------------  --------------  --------------
(setup / hold)                              before  after   before  after   before  after   before  after
==========================================  ======  ======  ======  ======  ======  ======  ======  ======
engine update valid, setup (4, changed)     248.0   248.5   452.1   470.3   256.9   283.1   403.2   431.0
engine update valid, hold                   95.3    68.8    46.2    31.9    95.3    68.8    46.2    31.9
register read data and error, setup (5)     164.1   121.4   334.2   320.2   9423.4  9380.7  9593.5  9579.5
register read data and error, hold          81.7    86.6    36.4    38.9    81.7    86.6    36.4    38.9
new hold flops' inputs, setup (5)           -       362.0   -       520.7   -       335.5   -       450.9
new hold flops' inputs, hold                -       54.8    -       21.5    -       54.8    -       21.5
paths from the new flops, setup             -       586.5   -       648.9   -       9845.8  -       9908.2
paths from the new flops, hold              -       40.0    -       14.9    -       40.0    -       14.9
every endpoint, setup                       37.2    35.8    263.6   263.6   42.9    42.9    263.6   263.6
every endpoint, hold                        19.3    19.3    3.8     3.8     19.3    19.3    3.8     3.8
==========================================  ======  ======  ======  ======  ======  ======  ======  ======

The ECO's worst setup slack is 35.8 ps at SS in func mode (engine 2's NCO to bank 0's address, an unchanged
path whose clock leaf gained a load), and its worst hold slack 3.8 ps at FF in both modes, the release's own
port path. The hold paths from the new flops, among them HOLD's 170 um spread to the engine slices through the
scheduler, keep 14.9 ps at FF after the repair.

Whole sign-off run
------------------

The first whole run of ``signoff/spc_eco1.toml`` (sources of commit a2280b1, 34 minutes) passed 29 checks and
failed the record check only, because ``runs/signoff.csv`` had no row for the new configuration. Two runs with
``--record`` on the same layout then wrote its 15 figures (commit ba955ba), each equal to that run's.

Commit 53c7a96 then changed the configuration in two ways. The frozen check also keeps the clock tree, with
the five new flops listed as new sinks, so it now shows that no clock buffer was added, moved or resized. And
``+test=hold_sweep`` takes the place of the second workload seed among the design's twelve runs, which moves
to the extra bench unchanged, so that the release bars and the gate-level runs include a hold run
(``doc/verification.rst``, Release 1.1 runs). A trial of the bench and gate-level checks passed 20 and 24
items, and one of coverage and mutants gave 90% in both draws by the design's bench alone.

``make signoff`` from a clean clone at commit 014d219 ran the whole configuration on the rebuilt layout
(44 minutes):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 469 s
   PASS  frozen       6 of 6 items passed, 516 s
   PASS  slack        42 of 42 items passed, 585 s
   PASS  coverage     3 of 3 items passed, 1257 s
   PASS  bench        20 of 20 items passed, 1581 s
   PASS  gatesim      24 of 24 items passed, 1993 s
   PASS  drc          3 of 3 items passed, 2039 s
   PASS  mutants      2 of 2 items passed, 2148 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  rtl          7 of 7 items passed, 2616 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_output_msps=983.05 bench_latency_spread_ns=0.74 synth_cells=68228 ... power_mw=227.13
            setup_slack_ns=0.03579 hold_slack_ns=0.003824 timed_endpoints=61733 exceptions=14
            excepted_endpoints=6612
   SIGNOFF PASS spc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals the recorded row. Mutants on the patched design: 29 of 30 and 18 of 20 with the extra
bench, 27 of 30 and 18 of 20 by the design's own bench, with the survivors of release 1.0 (13, 100 and 106)
left. ``make mutant-proofs-eco1`` proves all three equivalent on the patched copy (``doc/verification.rst``,
Release 1.1 runs). Coverage stays at 99.1% of lines and 97.6% of branches. The exceptions reach 6,612
endpoints, 6 more than release 1.0.1's 6,606, and 61,733 endpoints are timed, 21 more.

Own checks on the ECO layout
----------------------------

``make signoff`` runs every own check of the block on the ECO layout and the patched sources after release
1.0.1's (the ``eco1-*`` targets). In the clean clone at commit 014d219:

======================  =====================================================================================
Check                   Result
======================  =====================================================================================
eco1-views              views: every check passed; models: every figure within bounds (8,856 figures, within
                        1.6 ps of flat timing)
eco1-xcheck             XCHECK PASS
eco1-latency            LATENCY PASS, 7 and 11 cycles as released
eco1-slvt               10.63% of the final netlist
eco1-check-floorplan    0 failed
eco1-gray-buses         PASS, worst bit 123.9 ps, worst skew 18.6 ps (as released)
eco1-clock-tree         PASS, 32 bank clock pins, 337.8 ps of pulse width at the worst (4.8 ps margin)
eco1-clock-corners      PASS at SS, core_clk late latency 231.3 to 274.2 ps, skew 42.9 ps; TT and FF measured
eco1-scan-shift         SCAN SHIFT PASS, 12 chains, 14,581 flops; chain 3 is 2,020 long and now gives the bit
                        as shifted in, chain 4 is 2,022 long (the longest)
eco1-equivalence        EQUIVALENT, the ECO's netlist against the patched RTL (50 s of proof)
eco1-bench-latency      latency spread 0.74 ns
======================  =====================================================================================

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone at commit 014d219 beside the project's folder, with an empty build folder,
and ended with ``signoff: every step passed`` after 8,012 s (2 hours 13 minutes). It rebuilt release 1.0.1
(SIGNOFF PASS spc: 29 passed, layout a43e6d99f4e8... again, every own check passed), then the ECO, whose DEF came
out byte for byte as before (328d9f258ffe...), and ran both sign-off configurations and the own checks on both
layouts:

.. code-block:: text

   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS spc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan: SCAN SHIFT PASS: 12 chains, 14581 flops, 926 s
   equivalence: PASS
   latency spread 0.74 ns
   signoff: every step passed

The earlier clean clone at commit a2280b1 had ended with ``failed: eco1-full-signoff``, the record alone, since
that commit had no row.

Release run
-----------

The release run of the ECO configuration, ``signoff run signoff/spc_eco1.toml --release`` (the command of
``make release-eco1``), ran in the same clone on the same layout once ``make signoff`` had built it, beside that
command's last steps (35 minutes):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 430 s
   PASS  bench        20 of 20 items passed, 1079 s
   PASS  coverage     3 of 3 items passed, 1491 s
   PASS  gatesim      24 of 24 items passed, 1559 s
   PASS  mutants      2 of 2 items passed, 1715 s
   PASS  rtl          7 of 7 items passed, 2097 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the design's bench counts: mutants 27 of 30 (at least 26) and 18 of 20 (at least 14), with 18
and 20 caught only by the extra bench and 13, 100 and 106 proved equivalent, and coverage 99.1% and 97.6%.

Not done here
-------------

* The new flops hang on existing leaves, and no leaf was rebuilt. The skew of those three leaves was not
  measured on its own, only within the clock tree and clock corner checks, which passed.
* The cone finder's random vectors judge 4,144 endpoints with wide cones. The equivalence of the ECO's
  netlist with the patched RTL covers what they might miss.
* The pin check of the banks' write enables while held runs only in the extra bench, which the sign-off does
  not count at a release. The design's bench checks hold_sweep at the ports.
