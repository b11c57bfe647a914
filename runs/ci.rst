Continuous integration
======================

``make ci`` runs the model's self-test, the unit benches, sign-off's function checks (lock, design, bench and
mutants), the X and latency checks, the flow from synthesis to the routed ECO with its own checks, sign-off's
early checks, the route gate and the equivalence of the routed netlist. You run it as CI does, from a fresh
clone with no build folder:

.. code-block:: text

   git clone /work/main /tmp/ci-clone && cd /tmp/ci-clone && bash .ci/run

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
