Continuous integration
======================

``make ci`` runs the model's self-test, the unit benches, sign-off's function checks (lock, design, bench and
mutants), the X and latency checks, the flow from synthesis to the routed ECO with its own checks, sign-off's
early checks, the route gate and the equivalence of the routed netlist. You run it as CI does, from a fresh
clone with no build folder and an empty ``HOME``. From the top of your checkout, clone it into a folder beside
it and run ``.ci/run`` there:

.. code-block:: text

   git clone . ../spc-ci && cd ../spc-ci && HOME= bash .ci/run

On commit 6af8e85 it passed end to end in 679 s of wall time, on 8 threads for the layout, while other jobs
shared the machine:

.. code-block:: text

   build/spc/cts: cts took 37 s
   build/spc/route: route took 25 s
   build/spc/eco: eco took 35 s
   check_route: PASS
   equivalence: PASS
   ci: wall time 679 s

==============================  ==========
Step                            Wall time
==============================  ==========
synthesis                       10 s
floorplan and placement         24 s
clock trees                     37 s
global route                    18 s
detailed route                  25 s
ECO                             35 s
equivalence                     32 s
everything else                 498 s
whole run                       679 s
==============================  ==========

Most of the rest is sign-off's function checks and its early checks of the placed design.

After the freeze
----------------

From the freeze on, CI also runs sign-off's coverage check, and it builds the routed layout's picture. From a
fresh clone at commit 7a4bb19 it passed in 934 s, while a whole sign-off run and a scan shift simulation shared
the machine. Sign-off's function checks took 293 s (mutants 293 s of it, run beside the bench and coverage),
the layout from synthesis to the ECO stage 3.4 minutes, and the early checks 295 s. Review item R9 stands as not
upheld: the flat level routes in CI in minutes, well inside the 30-minute aim.

Release 1.0
-----------

CI now also runs the extra bench of pin checks inside sign-off's mutant and coverage checks. From a fresh clone at
commit 6948bf1, the release commit, ``.ci/run`` with an empty ``HOME`` passed in 1,246 s of wall time, while
``make signoff`` ran in another clone on the same machine (load about 18 on 15 cores). Alone, an earlier clone at
commit 35a21ec took 921 s.

.. code-block:: text

   equivalence: PASS
   ci: wall time 1246 s

After the release records (commit d096dd8, which adds the mutant proofs and documents), a fresh clone passed
alone in 685 s.

At release 1.0.1 (commit 35d3874), a fresh clone passed in 1,458 s, while ``make release`` and the ECO's own
checks ran beside it.

With the release 1.1 ECO built through detailed routing and its netlist proved equal to the patched RTL (commit
69abba0), a fresh clone passed in 1,468 s, while ``make signoff`` ran in another clone. The ECO layout it built
had the same DEF as the working tree's (SHA-256 328d9f258ffe...).


At commit 014d219, with hold_sweep among the ECO's design runs and the frozen check keeping the clock tree, a
fresh clone passed ``.ci/run`` with an empty ``HOME`` in 1,396 s, while ``make signoff`` ran in another clone
(release 1.0.1's layout and views through its whole sign-off run). The ECO layout it built had the
same DEF as before (SHA-256 328d9f258ffe...).

After the release 1.1 records and the mutant-proof target (commit b9dddff), a fresh clone passed alone in
1,126 s.

With spc6
---------

CI now runs the steps of spc and spc6 side by side in two makes, each into its own log
(``build/ci/spc.log`` and ``build/ci/spc6.log``), after the patched sources that both read are made once. The
core counts are pinned: spc's function checks use 8 cores and its layout 8 threads, spc6's function checks and
layout 6. spc6's steps are its function checks (lock, design, bench, mutants, coverage), the four-state reset
check, the latency check with the correction cycle, synthesis and the flow through the ECO stage's detailed
routing, the floorplan check, sign-off's early run on the placed DEF, the route gate and the equivalence of the
ECO netlist with the spc6 RTL. spc's steps also check both releases' layouts against their hashes
(``flow/release-layouts.sha256``).

From a fresh clone at commit 6a10a2e, ``.ci/run`` with an empty ``HOME`` passed in 1,998 s of wall time, while
the second whole sign-off run of spc6 (four cores) ran in the working tree. spc's steps ended after 1,411 s and
spc6's after 1,998 s, of which its function checks took 1,370 s (the bench's compile 823 s of them). spc6's layout
in the clone had the same DEF as the working tree's (SHA-256 f6cef67532f8...), and both releases' layouts
matched their hashes.

.. code-block:: text

   ci: spc's steps ended with 0 after 1411 s
   ci: spc6's steps ended with 0 after 1998 s
   ci: every step passed
   ci: wall time 1998 s

The wall time is 3 minutes over the 30-minute aim with the machine shared. spc6's function checks are the long
pole, and they run on 6 of the 15 cores.

After the records (commit b835e40), a fresh clone passed alone in 1,988 s: spc's steps ended after 1,350 s and
spc6's after 1,988 s, of which spc6's function checks took 1,366 s. CI with spc6 therefore takes about 33
minutes even alone, 3 minutes over the aim. The next change to bring it under is to give spc6's function checks
more of the cores once spc's steps end, or to move its coverage run, which repeats the extra bench, out of CI.

Lanes
-----

Most of the 1,988 s went to spc6's function run. It builds five benches with the simulator's compiler (the
bench, two for coverage and two for mutants), and at six cores it builds two at a time. A build holds one core
for most of its time, because the C++ of the bench's top is a single 7 MB file: compiled alone, that file took
318 s of one core and 1.3 GB. The five builds therefore ran in three rounds, the last of them ended 1,065 s into
the run, and spc6's layout steps only started when the run ended at 1,366 s.

CI now runs each step as a target of its own (``ci/STEP``) in one ``make -j 8``, in eight lanes. The steps of a
lane run one after another, and the lanes side by side. spc6's function checks are three sign-off runs, each
with its own output folder, so that all five builds start at once. Each early run starts when its placement is
done. The core counts stay pinned, and the layouts of spc and release 1.1 keep 8 threads, so both releases'
DEFs still match their hashes.

==========  =======================================================================================  ==================
Lane        Steps                                                                                    Cores
==========  =======================================================================================  ==================
mutants     spc6's mutant run                                                                        10
coverage    spc6's coverage run                                                                      6
bench       spc6's lock, design and bench run                                                        4
function    spc's function run (lock, design, bench, mutants, coverage)                              8
spc         model self-test, unit benches, X and latency checks, flow through the ECO stage with     8 (layout),
            pictures, SLVT share, floorplan and Gray bus checks, route gate, equivalence, release     4 (equivalence)
            1.1's ECO with its route gate and equivalence, both releases' hashes
spc6        X and latency checks, flow through the ECO stage, floorplan check, route gate,           6 (layout),
            equivalence                                                                              4 (equivalence)
early       spc's early run, after spc's placement                                                   sign-off's own
spc6-early  spc6's early run, after spc6's placement                                                 sign-off's own
==========  =======================================================================================  ==================

Each step writes ``build/ci/LEVEL/STEP.log`` and prints its time and when it ended. At the end the steps' logs
are joined in each level's order into ``build/ci/spc.log`` and ``build/ci/spc6.log``, and CI prints the load
average at its start and end.

Two fresh clones of commit 3745122 with this change on top ran ``.ci/run`` with an empty ``HOME``, and both
passed. A whole sign-off run of spc6 ran in another folder throughout both. In the first clone, the early runs
came at the end of the bench and spc6 lanes. They started at 785 s and 762 s, and from 1,313 s only spc6's early
run was left, on its last two timing runs. The second clone had the eight lanes above.

==========================  ==========  =================  ==================  =============  ===============
Run                         Wall time   spc's steps ended  spc6's steps ended  Load at start  Load at end
==========================  ==========  =================  ==================  =============  ===============
b835e40, two makes          1,988 s     1,350 s            1,988 s             alone          alone
First clone, six lanes      1,413 s     1,313 s            1,413 s             7.2            5.2 (16.7)
Second clone, eight lanes   979 s       877 s              979 s               5.8            7.1 (17.1)
==========================  ==========  =================  ==================  =============  ===============

The loads are one-minute averages, with the five-minute average at the end in parentheses. The memory in use
on the machine peaked at 34.1 GB in the first clone and 29.3 GB in the second, including the 13 to 14 GB that
were in use before each started.

.. code-block:: text

   ci: spc: release-layouts passed in 1 s, ended at 877 s
   ci: spc6: spc6-function-mutants passed in 979 s, ended at 979 s
   ci: spc's steps ended after 877 s
   ci: spc6's steps ended after 979 s
   ci: every step passed
   ci: wall time 979 s

The steps of the second clone:

====================  ==========  ========    ======================  ==========  ========
spc                   Wall time   Ended at    spc6                    Wall time   Ended at
====================  ==========  ========    ======================  ==========  ========
model-check           1 s         1 s         spc6-function-bench     753 s       753 s
unit                  26 s        27 s        spc6-function-coverage  611 s       611 s
xcheck                1 s         28 s        spc6-function-mutants   979 s       979 s
latency               30 s        58 s        spc6-xcheck             1 s         1 s
place                 123 s       181 s       spc6-latency            24 s        25 s
picture               298 s       479 s       spc6-place              180 s       205 s
slvt                  5 s         484 s       spc6-check-floorplan    4 s         209 s
check-floorplan       2 s         486 s       spc6-route-gate         405 s       614 s
gray-buses            3 s         489 s       spc6-equivalence        124 s       738 s
route                 0 s         489 s       spc6-early              582 s       787 s
route-gate            2 s         491 s
equivalence           100 s       591 s
early                 444 s       625 s
eco1                  215 s       806 s
eco1-route-gate       2 s         808 s
function              831 s       831 s
eco1-equivalence      68 s        876 s
release-layouts       1 s         877 s
====================  ==========  ========    ======================  ==========  ========

spc6's three function runs gave the figures of the single run before: output 983.05 MS/s, latency spread
0.741 ns, lines 99.1% and branches 97.6%, mutants 96.7% (control 85.0%) with the same four survivors. Under the
load, the five builds took 530 to 690 s each, up to twice their time alone, and spc6's mutant run is still the
last step. No clone ran on an idle machine, so 979 s is what CI took beside a whole sign-off run. The aim of 30
minutes holds with 13 minutes to spare.

Alone, at the release layout of spc6
------------------------------------

A fresh clone of commit edac5a1, with spc6's pin buffer and views, ran ``.ci/run`` with an empty ``HOME`` alone
on the machine (load 0.9 at the start) and passed in 848 s of wall time (14 min 8 s by ``time``). spc's steps
ended after 799 s and spc6's after 847 s. The longest steps were spc6's mutant run (847 s), spc's function run
(739 s), spc6's bench run (564 s) and spc6's early run (543 s). spc6's layout in the clone had the same DEF as
the working tree's (SHA-256 3cee417ec771...), and both releases' layouts matched their hashes.

.. code-block:: text

   ci: load 0.93 1.51 2.93 at the start
   ci: spc's steps ended after 799 s
   ci: spc6's steps ended after 847 s
   ci: every step passed
   ci: wall time 848 s

After the release bars on spc6
------------------------------

A fresh clone of commit 2124a9b (release 2.0's records, with spc6's release-bar run) ran ``.ci/run`` with an
empty ``HOME`` alone on the machine and passed in 949 s of wall time (15 min 49 s by ``time``). The machine was
not idle at the start (load 3.75, 7.59 over five minutes): a first clone, started with the environment cleared
so that the flow's install folder was unset, had failed at both levels' synthesis (the cell libraries were not
found) after 13 minutes of the other steps, and was stopped just before. spc's steps ended after 884 s and spc6's
after 949 s. The longest steps were spc6's mutant run (949 s), spc's function run (845 s), spc6's bench run
(702 s) and spc6's early run (546 s). spc6's layout in the clone had the release DEF (SHA-256 3cee417ec771...),
and both releases' layouts matched their hashes.

.. code-block:: text

   ci: load 3.75 7.59 6.02 at the start
   ci: spc's steps ended after 884 s
   ci: spc6's steps ended after 949 s
   ci: every step passed
   ci: wall time 949 s

With spc6's spare cells
-----------------------

A fresh clone of commit ef2a72b (release 2.1's spare stage, checks and bad copies) ran ``.ci/run`` with an
empty ``HOME`` and passed in 1,015 s of wall time. It ran beside the whole sign-off run of spc6's release 2.1
layout, the views and the scan shift simulation, so the machine was loaded from the start (load 9.64). CI now
runs the floorplan check on spc6's final layout too, the three bad copies of the spare items
(``spc6-spares-bad``, 38 s) and the census's four bad copies (``spc6-spare-census-bad``, 9 s). spc's steps ended
after 933 s and spc6's after 1,015 s, with spc6's mutant run the longest step. spc6's layout in the clone had
release 2.1's DEF (SHA-256 44b4ea86b2cc...), and both older releases' layouts matched their hashes.

.. code-block:: text

   ci: load 9.64 5.81 4.41 at the start
   ci: spc's steps ended after 933 s
   ci: spc6's steps ended after 1015 s
   ci: every step passed
   ci: wall time 1015 s

At release 2.1's records
------------------------

A fresh clone of commit 9b02474 (release 2.1's layout, its whole sign-off record, renewed constraints, views and
notes) ran ``.ci/run`` with an empty ``HOME`` and passed in 1,037 s. It started on an idle machine (load 0.37)
together with the release-bar run of spc6 (``make release-spc6``), which ran beside it throughout. spc's steps
ended after 950 s and spc6's after 1,037 s. spc6's layout in the clone had release 2.1's DEF (SHA-256
44b4ea86b2cc...), and both older releases' layouts matched their hashes.

.. code-block:: text

   ci: load 0.37 0.08 0.03 at the start
   ci: spc's steps ended after 950 s
   ci: spc6's steps ended after 1037 s
   ci: every step passed
   ci: wall time 1037 s

At releases 1.2 and 2.2
-----------------------

A fresh clone of commit 872cbeb (releases 1.2 and 2.2 with their sign-off records) ran ``.ci/run`` with an
empty ``HOME`` and passed in 664 s. It started on an idle machine (load 0.00), together with the release-bar run
of release 1.2 (``make release-eco1``), which ran beside it throughout. spc's steps ended after 619 s, with
release 1.2's ECO (203 s), its route gate and its equivalence with the patched RTL, and spc6's after 664 s,
with spc6's mutant run the longest step. All four layouts in the clone matched their hashes. CI now runs the
unit benches and the four-state check on release 1.2's patched sources (``eco1-unit``, 23 s; ``eco1-xcheck``,
1 s) and builds spc6 through release 2.2's ECO.

.. code-block:: text

   ci: load 0.00 0.22 2.65 at the start
   ci: spc: eco1 passed in 203 s, ended at 560 s
   build/spc/eco/eco.def: OK
   build/eco1/eco/eco1.def: OK
   ci: spc: release-layouts passed in 1 s, ended at 619 s
   ci: spc6: spc6-function-mutants passed in 664 s, ended at 664 s
   build/spc6/eco/eco.def: OK
   build/spc6/eco1/eco1.def: OK
   ci: spc6: spc6-release-layouts passed in 2 s, ended at 629 s
   ci: every step passed
   ci: wall time 664 s

The clone of commit 6ade0ec, whose code is the same, passed in 623 s beside a ``make signoff`` run, which the
machine's restart then ended; its log was lost with the restart.

A fresh clone of commit dc92214, which adds the records of the release bars, passed alone in 515 s (load 0.06 at
the start).
