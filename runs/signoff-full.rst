Whole sign-off
==============

The whole sign-off run judges the ECO stage's layout (``build/spc/eco/eco.def`` and its GDS) in both modes, func
and shift, at SS, TT and FF. You start it from the project's root, alone on the machine:

.. code-block:: text

   signoff run signoff/spc.toml --out build/signoff-full --record

It takes about 32 minutes. The timing audits of the constraints (``sdc``, ``constrained``, ``exceptions``
and ``clocks``) run on one thread each and take most of that time.

First run
---------

The first run, on the layout that routed clean, passed 18 checks. Routing, drc and lvs passed, and so did
clocks: the worst bank's high phase, 3.2 ps short at the tree stage, met its 333 ps on extracted wires. Three
faults of the layout stopped or failed the rest:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: .../final.v:378222: ERROR: Cannot add cell `\memory_clock_0'
              because a signal with the same name was already created
   FAIL  parasitics  fail SS: 25 of 81894 loaded nets have no or partial parasitics: memory_clock_0, ...
   FAIL  slack  fail hold/shift/SS: -0.018529 ns (at least 0), lane_data3[23] to
                gen_lane[3].u_receiver.word[23]$_DFF_P_/D; 128 of 30679 endpoints miss
   FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: lane_rst_n1

The clock tree stage gave each memory clock driver the name of its net, which a Verilog reader refuses, so the
netlist checks (rtl, structure, crossings, equiv), power and IR could not run. The drivers now have names of
their own. In shift mode the lane inputs' early budget counts from the mean clock arrival at the registers,
while the layout had repaired hold against func mode's budget at the pin. The layout's constraints now carry
both. Repair at placement had left an AND gate on lane_rst_n1 beside its buffer, and each input port now
keeps one buffer through the later repairs.

Second run
----------

The second run, after those fixes, passed 26 checks and failed two:

.. code-block:: text

   FAIL  structure  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input":
                    paddr[0], paddr[1]
   FAIL  gatesim    fail synth/test=workload: fails from ones: BENCH FAIL (3 errors), after: ERROR 1.5 ns:
                    group overlap: path 3 at edge 2 starts a group at -8, previous group at -9
                    fail final/test=workload: fails from seed2, ones: BENCH FAIL (1 errors), after: ERROR 0.7 ns:
                    smp_tag/smp_data not zero (0, 0x760af764) while smp_valid is low
   SIGNOFF FAIL spc (not signed off): 26 passed; failed: gatesim, structure

The register bus addresses 32-bit words, so paddr[1:0] are unread in the RTL on purpose. They are listed under
``[[allow]]``, and the structure check then passes (run alone with ``--only structure``). The gate-level bench
fails from states that reset does not set, on the synthesized netlist as on the final one, and stands in
``signoff/pending`` as ``spc:gatesim``.

============================  ===============  ===============
Figure                        First run        Second run
============================  ===============  ===============
checks passed                 18               26
setup slack (func, SS)        +40.9 ps         +31.7 ps
hold slack (func, FF)         +5.4 ps          +3.6 ps
hold slack (shift, SS)        -18.5 ps         +16.6 ps
clock latency / skew          229 / 22.6 ps    222 / 16.3 ps
router and drc markers        0 / 0            0 / 0
power                         not run          227.0 mW
IR drop                       not run          1.24% (8.7 mV)
utilization                   64.8%            64.8%
============================  ===============  ===============

The second run wrote its figures to ``runs/signoff.csv``, against which the ``record`` check compares later
runs. The decks ran on 58 of the die's 288 windows, and lvs traced the metal to the cells' pins, because the
kit has no LVS deck. The memories are black boxes in both.

Third run: SIGNOFF PASS
-----------------------

The testbench now judges the outputs only once the first reset has acted, as the interface states, and
``paddr[1:0]`` are allowed as unread. The RTL and the outline were frozen at commit 6c83ea4, and the layout was
rebuilt from that commit's files (``make eco gds``). The third whole run, with ``--record``, passed every check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 988 s
   PASS  slack        42 of 42 items passed, 544 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  lvs          7 of 7 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 1518 s
           note: not a full proof: 143 of 46702 compare points rest on 20000 random cycles
   SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ===============  ===============
Figure                        Second run       Third run
============================  ===============  ===============
checks passed                 26               28
setup slack (func, SS)        +31.7 ps         +37.2 ps
setup slack (shift, SS)       +61.3 ps         +42.9 ps
hold slack (func, FF)         +3.6 ps          +3.8 ps
hold slack (shift, SS)        +16.6 ps         +19.3 ps
clock latency / skew          222 / 16.3 ps    225 / 24.9 ps
placed cells                  76,696           77,440
power                         227.0 mW         227.1 mW
IR drop                       1.24%            1.34% (9.4 mV)
utilization                   64.8%            65.0%
============================  ===============  ===============

The run took 33 minutes. Its figures are in ``runs/signoff.csv``. What the run leaves out, as its notes say:
the memories are black boxes in drc and lvs, the deck ran on 58 of the die's 288 windows, the IR drop is fed
over the 66 M7 pin shapes of each supply with the memories' power allowances (an estimate on abstract views),
and the rtl check rests on random cycles for 143 of its 46,702 compare points in the engines' phase
detectors.

make signoff from a clean clone
-------------------------------

``make signoff`` was run in a fresh clone at commit 7a4bb19, with an empty build folder. It rebuilt every stage
to the GDS and the hand-off views, ran the whole sign-off run and then every own check on the final layout:

.. code-block:: text

   SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   XCHECK PASS
   LATENCY PASS
   SLVT PASS
   floorplan check: 0 failed
   clock tree: PASS, insertion within 380 ps, skew within 60 ps, 32 bank clock pins within 37 ps of loss and 333 ps of pulse width
   scan: SCAN SHIFT PASS: 12 chains, 14576 flops, 476 s
   equivalence: PASS
   latency spread 0.74 ns
   signoff: every step passed

The lock check has nothing to compare outside the project's own folder, so it was not applicable there. The
record check compared the rebuilt layout's figures with ``runs/signoff.csv`` and passed, so the flow repeats.

Fourth run: a clean clone with the updated limits
-------------------------------------------------

The locked limits gained a goal on the die area (27,400 to 27,463 um2, the frozen outline) and a ceiling of
154,000 cells. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit 41b7a60 with an empty
build folder. It rebuilt every stage to the GDS and the views in 6 minutes, ran the whole sign-off run with
``--record`` and then every own check, and took 43 minutes in all:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1261 s
   PASS  rtl          7 of 7 items passed, 1330 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   gray buses: PASS, 8 buses of 6 bits within 600 ps and 100 ps of skew
   clock tree: PASS, insertion within 380 ps, skew within 60 ps, 32 bank clock pins within 37 ps of loss and 333 ps of pulse width
   clock corners: PASS at SS, insertion within 380 ps and skew within 60 ps
   scan: SCAN SHIFT PASS: 12 chains, 14576 flops, 515 s
   equivalence: PASS
   latency spread 0.74 ns
   signoff: every step passed

The lock check applied, because the clone stood beside the project's folder, and the die area goal passed
with 27,462.3 um2. The layout is the same as the third run's, to the byte (``eco.def`` SHA-256 a43e6d99f4e8), so
every figure of the third run repeated and ``runs/signoff.csv`` did not change. The worst paths, the
exceptions, the clock trees at each corner and the Gray buses of this run are in their own records.

Release 1.0
-----------

``make signoff`` ran once more in a fresh clone at commit 6948bf1, the release commit, with an empty build
folder, and took 52 minutes beside a CI run. The lock and the record checks both applied, and the record check
found every figure within 2% of ``runs/signoff.csv`` (in fact equal). Every own check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gray buses: PASS, 8 buses of 6 bits within 600 ps and 100 ps of skew
   clock tree: PASS, insertion within 380 ps, skew within 60 ps, 32 bank clock pins within 37 ps of loss and 333 ps of pulse width
   clock corners: PASS at SS, insertion within 380 ps and skew within 60 ps
   scan: SCAN SHIFT PASS: 12 chains, 14576 flops, 482 s
   equivalence: PASS
   latency spread 0.74 ns
   signoff: every step passed

``make release`` then ran the sign-off with the release bars on the same layout (``signoff run
signoff/spc.toml --release``), where nothing may be open and the design's own bench alone counts for the
mutant and coverage checks. It passed in 30 minutes:

.. code-block:: text

   $ make release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1185 s
           note: survivor 13 (all): rtl/spc_scheduler_unpack.sv:78: u_scheduler.u_unpack.sample_slot stuck at 1
   PASS  rtl          7 of 7 items passed, 1495 s
           note: not a full proof: 143 of 46702 compare points rest on 20000 random cycles
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check at the release counts 27 of 30 and 18 of 20, as the design's own bench catches them; the three
survivors are proved equivalent by ``make mutant-proofs`` (``doc/verification.rst``, Mutants), and the two
others are caught only by the extra bench of pin checks. ``signoff/pending`` stayed empty.

Release 1.0.1
-------------

Release 1.0.1 changes the hand-off views and their checks, the workload run's sample accounting and the SLVT
step; the RTL, the constraints and the layout stay those of release 1.0. ``make signoff`` ran in a fresh clone
at commit 35d3874 beside the project's folder, with an empty build folder, and took 48 minutes (2,899 s). The
ECO stage's DEF came out with SHA-256 a43e6d99f4e8..., the layout of release 1.0 byte for byte, and the
record check found every figure equal to ``runs/signoff.csv``. Every own check passed, the new views checks
among them:

.. code-block:: text

   views: every check passed
   models: every figure within bounds
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   XCHECK PASS
   LATENCY PASS
   FIGURE slvt_share_synthesized_percent 3.48
   FIGURE slvt_share_percent 10.64
   floorplan check: 0 failed
   gray buses: PASS, 8 buses of 6 bits within 600 ps and 100 ps of skew
   clock tree: PASS, insertion within 380 ps, skew within 60 ps, 32 bank clock pins within 37 ps of loss and 333 ps of pulse width
   clock corners: PASS at SS, insertion within 380 ps and skew within 60 ps
   scan: SCAN SHIFT PASS: 12 chains, 14576 flops, 566 s
   equivalence: PASS
   latency spread 0.74 ns
   signoff: every step passed

``make release`` on the same layout then passed with the release bars in 36 minutes (2,150 s):

.. code-block:: text

   $ make release
   PASS  bench        20 of 20 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 1564 s
   PASS  slack        42 of 42 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``.ci/run`` from a fresh clone at commit 35d3874, with an empty ``HOME``, passed in 1,458 s while the release
run and the ECO's own checks shared the machine.


Release 1.1
-----------

Release 1.1 adds the adaptation hold as a functional ECO on release 1.0.1's layout (``runs/eco1.rst``).
``make signoff`` ran in a fresh clone at commit 014d219 with an empty build folder and took 2 hours 13 minutes
(8,012 s). It rebuilt release 1.0.1 to the same layout (a43e6d99f4e8...) with the same verdict and own checks
as above, then built the ECO on it (DEF 328d9f258ffe...) and ran the ECO's sign-off configuration and own checks:

.. code-block:: text

   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 516 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FIGURE slvt_share_percent 10.63
   scan: SCAN SHIFT PASS: 12 chains, 14581 flops, 926 s
   equivalence: PASS
   latency spread 0.74 ns
   signoff: every step passed

The release run of the ECO configuration (``signoff run signoff/spc_eco1.toml --release``, the command of
``make release-eco1``) on the same layout gave SIGNOFF PASS with 30 checks in 35 minutes (2,120 s). ``.ci/run``
from a fresh clone at commit 014d219, with an empty ``HOME``, passed in 1,396 s beside ``make signoff``.


Release 2.0
-----------

Release 2.0 adds the six-engine derivative spc6 beside releases 1.0.1 and 1.1. ``make signoff`` ran in a fresh
clone at commit f77edc4 with an empty build folder and ended with every step passed after 3 hours 1 minute
(10,868 s). It now builds the three layouts first in one make (310 s)
and then runs three lanes side by side: the whole sign-off runs one at a time, spc6's first, each followed by its
level's clock corners; spc's and release 1.1's own checks; and spc6's own checks. The layouts came out byte for
byte as released and as in the working tree:

.. code-block:: text

   a43e6d99f4e8...  build/spc/eco/eco.def     release 1.0.1
   328d9f258ffe...  build/eco1/eco/eco1.def   release 1.1
   3cee417ec771...  build/spc6/eco/eco.def    spc6, release 2.0

.. code-block:: text

   signoff: layouts passed after 310 s
   signoff: spc6-full-signoff passed in 6414 s, ended at 6724 s
   signoff: spc6-clock-corners passed in 29 s, ended at 6753 s
   signoff: full-signoff passed in 1847 s, ended at 8600 s
   signoff: clock-corners passed in 23 s, ended at 8623 s
   signoff: eco1-full-signoff passed in 2224 s, ended at 10847 s
   signoff: eco1-clock-corners passed in 21 s, ended at 10868 s
   signoff: wall time 10868 s
   signoff: every step passed

Verdicts of the three whole runs, each with its record compared against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on every level, with the figures of the README. The lanes of own checks ended long
before the whole runs (spc and release 1.1 after 2,753 s, spc6 after 2,439 s):

=====================  ==============================  ==============================  ==============================
Check                  spc (release 1.0.1)             spc_eco1 (release 1.1)          spc6 (release 2.0)
=====================  ==============================  ==============================  ==============================
Views and models       every check passed              every check passed              every check passed
Clock corners, SS      core_clk 231.3-273.9 ps, 42.7   core_clk 231.3-274.2 ps, 42.9   core_clk 263.0-306.3 ps, 43.4
Clock tree             pass                            pass                            pass, worst bank 344.4 ps
Scan shift             12 chains, 14,576 flops         12 chains, 14,581 flops         12 chains, 20,967 flops
SLVT, final netlist    10.64%                          10.63%                          9.42%
Latency spread         0.74 ns                         0.74 ns                         0.741 ns
X check, latency,      pass                            pass                            pass
floorplan, Gray
buses, equivalence
=====================  ==============================  ==============================  ==============================

``.ci/run`` from a fresh clone at commit f77edc4, with an empty ``HOME``, passed in 832 s beside ``make
signoff`` (spc6's layout 3cee417ec771 again).

The release bars on spc6
~~~~~~~~~~~~~~~~~~~~~~~~

``make release-spc6`` (``signoff run signoff/spc6.toml --release -j 4``) then ran alone on the machine, in the
working tree at commit 1344a9e, whose sources, flow and sign-off configuration of spc6 are those of f77edc4, on
the same release layout (DEF 3cee417ec771..., rebuilt by neither run). Nothing may be open at the release, and
the design's own bench alone counts for the mutant and coverage checks. It passed in 1 hour 45 minutes
(6,284 s of wall time, 6,258 s of checks), its record compared against ``runs/signoff.csv``:

.. code-block:: text

   $ make release-spc6
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 2504 s
   PASS  slack        42 of 42 items passed, 3148 s
   PASS  coverage     3 of 3 items passed, 3238 s
   PASS  rtl          7 of 7 items passed, 4876 s
           note: not a full proof: 216 of 67045 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 6019 s
           note: the deck ran on 79 of the die's 392 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 6258 s
           note: survivor 14 (all): ...spc_scheduler_unpack.sv:84: u_scheduler.u_unpack.sample_slot stuck at 1
           note: survivor 18 (all): ...spc_regfile_32x46.sv:14: gen_lane[1].u_buffer.u_ram.read_enable stuck at 1
           note: survivor 20 (all): ...spc_clock_gate.sv:10: gen_engine[3].u_engine.u_clock_gate.enable stuck at 1
           note: survivor 100 (control): ...spc_engine_update.sv:110: '!mode_switch' stuck at 1
           note: survivor 105 (control): ...spc_engine.sv:219: 'live[k] <= live[k - 1] && !mode_switch' stuck at 1
           note: survivor 107 (control): ...spc_engine_nco.sv:46: next_index[1] inverted in 'next_index + 2'd1'
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(Lines shortened; the other 20 checks passed as in the clean-clone run.) Its slacks are those of the whole
runs: setup +45.6 ps (func SS), +65.8 ps (shift SS), hold +5.5 ps (func FF) and +4.5 ps (shift FF). The mutant
check at the release counts 27 of 30 (90%) and 17 of 20 (85%), as the design's own bench catches them: 18 and
20 are caught only by the extra bench of pin checks, 14, 105 and 107 are release 1.1's survivors 13, 100 and
106 under new numbers, and 100 is proved by ``make mutant-proofs-spc6`` (``doc/verification.rst``, Six-engine
derivative spc6). The timer's pulse-width report of this run is again empty and its width table holds register
pins only (167,912 rows at func SS, none on a memory pin), so row ``bank-pulse-width`` of ``signoff/pending``
stays open and ``make spc6-clock-tree`` stands in (344.4 ps at the worst bank). The run's peak memory was
about 26 GB of the machine's 47 GB.
