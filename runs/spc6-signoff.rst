First full pass of spc6
=======================

The first full pass took spc6 from its synthesized netlist through placement, scan, the clock trees, routing, the
ECO stage, fill and GDS, with a database after each stage (``build/spc6/<stage>``), and then through the whole
sign-off run of ``signoff/spc6.toml`` in func and shift mode at SS, TT and FF, and every own check of the block on
its layout. The layout was built at commit 1518511 with 6 layout threads:

.. code-block:: text

   make spc6-gds                 # synthesis to the ECO stage and the GDS, about 5 minutes
   make spc6-full-signoff        # signoff run signoff/spc6.toml -j 4 --out build/signoff-spc6-full

The sign-off run uses four cores, so that a level of this size fits the machine's memory. It took 2 hours
11 minutes beside other runs. A second whole run on the same layout, with ``--record``, wrote spc6's row of
``runs/signoff.csv`` and gave SIGNOFF PASS (section Second whole run).

The picture of the routed layout (``runs/spc6-routed.png``) now shows release 2.2's layout, release 2.1's with
the crossing ECO (Buffer crossing record).

Layout stages
-------------

=========  ========  ==============  ===========  ===========  ===========================================
Stage      Time      Setup SS (ps)   Hold SS      Hold FF      Note
=========  ========  ==============  ===========  ===========  ===========================================
place      48 s      +25.1           +10.6        -            placement estimate of the wires
cts        about 1   +18.0           +15.2        +5.1         trees and repair at SS and FF
           minute
grt        37 s      +12.2           +20.6        +5.2         repair on global routes
route      52 s      +49.5           -31.7        -22.5        extracted wires; 0 unrouted, 0 markers
eco        77 s      +22.1           +20.7        +4.6         repair on extracted wires, incremental route
=========  ========  ==============  ===========  ===========  ===========================================

The routed layout before the ECO stage missed hold at both corners on scan inputs and engine paths, as release
1.0.1's did (-26.9 ps there), and the ECO stage repaired them on extracted wires. The route gate
(``make spc6-route-gate``) passed with no unrouted net, no router marker, no short and no negative slack.

Whole sign-off run
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed       note: the design has 98932 of the 198000 cells planned
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  power        8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for spc6: run once with --record, and commit it
   SIGNOFF FAIL spc6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every check of the design passed on the first pass. The one failure is the record, which compares a run with its
level's row in ``runs/signoff.csv``, and spc6 had none. The figures of the run:

==================================  ============================================================
Figure                              First whole run
==================================  ============================================================
Setup slack, func                   SS +27.7 ps, TT +199.1 ps, FF +273.6 ps
Setup slack, shift                  SS +62.1 ps, TT +199.1 ps, FF +273.9 ps
Hold slack, func                    SS +21.0 ps, TT +11.5 ps, FF +5.5 ps
Hold slack, shift                   SS +21.0 ps, TT +9.9 ps, FF +4.3 ps
Worst setup path, func SS           gen_engine[4] switch_done to its NCO phase_register[39]
Worst hold path, func FF            pwdata[5] to u_registers.hold_data[5]
Cells                               98,932 logic cells synthesized, 112,182 placed at the end
Die, core                           279.72 x 139.86 um (39,121.6 um2), core 38,220.0 um2
Utilization at the end              64.9%
Router markers, DRC                 0, 0
Static IR drop                      VDD 0.96% (6.72 mV), VSS 1.25% (8.73 mV), limit 3%
Power at the workload               328.4 mW, 240.0 mW of it the memories' allowances
core_clk latency and skew           248.8 ps mean at the registers, 19.4 ps at SS
Workload output rate                983.05 MS/s
Mutants (design bench alone)        27 of 30, control 17 of 20
Coverage (design bench alone)       lines 99.1%, branches 97.6%
==================================  ============================================================

The drop is an estimate, because the memories are abstract and draw their allowances (2.0 mW a bank, 48 mW for
the 24 banks). The worst drop lies at a memory clock driver in the south bank row of engine 4.

The sign-off's pulse-width items judge the widths that the cell libraries ask for at register clock pins, and
leave the memory clock pins out, where the constraints set 333 ps. Its own timer report of pulse widths came out
empty in every session. The bank pins are therefore judged by the project's clock tree check, which stands in
(``signoff/pending``, row bank-pulse-width).

Second whole run
----------------

The second run judged the same layout (DEF f6cef67532f8) with the testbench that counts back-to-back groups
(commit ba18a2c), and wrote its 15 figures to ``runs/signoff.csv``:

.. code-block:: text

   make spc6-full-signoff SIGNOFF_FLAGS=--record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spc6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equalled the first run's (setup +27.7 ps, hold +4.3 ps, 983.05 MS/s, spread 0.741 ns, IR 1.25%,
mutants 27 of 30 and 17 of 20), so the flow and the sign-off repeat on this level. The run took 1 hour
55 minutes beside CI from a fresh clone. With the row committed, the record check of a later whole run compares
against it. This is the first pass's layout, not a release: views, integration notes and release 2.0 follow.

Release layout: the buffer at the core_clk pin
----------------------------------------------

The first pass left the worst bank clock pin 3.1 ps above its 333 ps. The cause and the change, a BUFx12f
between the core_clk pin and the root inverter, are in the budget record of spc6 (section Buffer at the core_clk
pin). The layout was rebuilt from the clock tree stage at commit 85c4a7e with 6 layout threads (DEF SHA-256
3cee417ec771), and this is the layout that release 2.0 builds.

=========  ========  ==============  ===========  ===========  ===========================================
Stage      Time      Setup SS (ps)   Hold SS      Hold FF      Note
=========  ========  ==============  ===========  ===========  ===========================================
cts        81 s      +14.3 (+18.0)   +16.5        +5.1         trees, pin buffer and repair at SS and FF
grt        48 s      +33.8 (+12.2)   +20.4        +5.2         repair on global routes
route      54 s      +67.4 (+49.5)   -27.1        -23.7        extracted wires; 0 unrouted, 0 shorts
eco        60 s      +33.9 (+22.1)   +21.3        +4.5         repair on extracted wires, incremental route
=========  ========  ==============  ===========  ===========  ===========================================

The first pass's setup figures are in parentheses. The stages ran beside other work, so their times are not
comparable with the first pass's. The route gate passed with no unrouted net, no marker, no short and no
negative slack.

The whole sign-off run on this layout, with ``--record`` because the layout's figures change, took 2 hours
0 minutes on four cores, with a peak of 23.7 GB over the run's processes:

.. code-block:: text

   make spc6-full-signoff SIGNOFF_FLAGS=--record
   PASS  slack        42 of 42 items passed, 3522 s
   PASS  ir           2 of 2 items passed, 5822 s
   PASS  drc          3 of 3 items passed, 6924 s
   PASS  mutants      2 of 2 items passed, 7188 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spc6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ===============================  ===============================
Figure                              First pass (DEF f6cef67532f8)    Release layout (3cee417ec771)
==================================  ===============================  ===============================
Setup slack, func                   SS +27.7, TT +199.1, FF +273.6   SS +45.6, TT +202.6, FF +270.2
Setup slack, shift                  SS +62.1, FF +273.9              SS +65.8, FF +276.1
Hold slack, func                    SS +21.0, TT +11.5, FF +5.5      SS +20.2, TT +10.7, FF +5.5
Hold slack, shift                   SS +21.0, TT +9.9, FF +4.3       SS +20.2, TT +10.2, FF +4.5
Cells at the end                    112,182                          112,503
Utilization at the end              64.9%                            65.1%
Static IR drop                      1.25% (8.73 mV)                  1.27% (8.88 mV)
Power at the workload               328.4 mW                         328.8 mW
core_clk mean at the registers, SS  248.8 ps                         247.5 ps
Worst bank pin, clock tree check    336.1 ps (3.1 ps margin)         344.4 ps (11.4 ps margin)
Workload rate, latency spread       983.05 MS/s, 0.741 ns            983.05 MS/s, 0.741 ns
Mutants, coverage                   96.7% and 85.0%, 99.1%/97.6%     the same
==================================  ===============================  ===============================

Setup slack in ps. The sign-off's pulse-width items were read again on this run: its timer report of pulse
widths is empty in every session and its width table holds register clock pins only, so row bank-pulse-width
of ``signoff/pending`` stays, with the clock tree check standing in.

Own checks on the release layout, on the same database or the sources of the same commit:

=============================================  ========  ===================================================
Check                                          Result    Figures
=============================================  ========  ===================================================
make spc6-clock-tree                           pass      48 bank pins, worst 344.4 ps low phase (11.4 ps
                                                         margin) at gen_engine[4] bank 3; engine gates
                                                         356.4 ps at least (bound 347), at most 12.0 ps lost
                                                         after a gate (bound 14), rise-minus-fall at most
                                                         1.3 ps (bound 10); core_clk 259.6 to 302.8 ps, skew
                                                         43.2 ps, on extracted wires
make spc6-clock-corners                        pass      core_clk late 263.0 to 306.3 ps at SS with the
                                                         memory pins, skew 43.4 ps; lanes at most 128.5 ps,
                                                         skew at most 17.5 ps; TT 197.1 to 231.4 ps, FF
                                                         159.0 to 190.9 ps
make spc6-views                                pass      abstract 284 pins to 1 nm, every routed shape
                                                         inside; models within 2.1 ps of flat timing, at
                                                         most 0.9 ps optimistic (runs/views.rst)
make spc6-gray-buses                           pass      8 buses, worst bit 137.1 ps (write3), skew 23.0 ps
make spc6-latency                              pass      output 7, write-back 11, correction 14 cycles at
                                                         every bank
make spc6-bench-latency                        pass      spread 0.741 ns over ten re-locks (one core cycle)
make spc6-scan-shift                           pass      12 chains, 20,967 flops, 1,549 s
make spc6-slvt                                 pass      final netlist 9.42%, synthesized 3.39%
make spc6-equivalence                          pass      ECO netlist equal to the spc6 RTL, 52 s
=============================================  ========  ===================================================

The floorplan check and the four-state check read the placed database and the RTL, which the change left as
they were, and passed in CI from a fresh clone at commit edac5a1.

Long paths of the loop
----------------------

The plan expected the long paths at six engines to be the engine outputs to the summing stage, the seven-term
sum and the residual to the westmost slice. ``scripts/path_groups.py`` reads the run's per-endpoint table and
gives each group's worst setup slack at SS in func mode, with the worst path's start and end:

.. code-block:: text

   python3 scripts/path_groups.py --run build/signoff-spc6-first

   path groups: build/signoff-spc6-first/timing/func/SS/sta.tsv, max side, 44587 endpoints
   engine outputs to the summing stage (cycle 4)        432 endpoints  worst    233.1 ps  u_mode_table.engine_enable[1]$_DFFE_PP_ -> u_summing.masked_i[29]$_DFF_P_
   seven-term sum to the carry-save pair (cycle 5)      178 endpoints  worst    121.2 ps  u_summing.masked_q[107]$_DFF_P_ -> u_summing.pair_sum_q[18]$_DFF_P_
   residual, rounded and saturated (cycle 6)             70 endpoints  worst     75.3 ps  u_summing.pair_carry_i[0]$_DFF_P_ -> u_summing.residual_i[0]$_DFF_P_
   residual to engine 0's slice (cycle 7)                64 endpoints  worst    416.1 ps  gen_engine[0].u_engine.valid[6]$_DFF_P_ -> gen_engine[0].u_engine.error_i[9]$_DFF_P_
   residual to engine 1's slice (cycle 7)                64 endpoints  worst    420.4 ps  gen_engine[1].u_engine.valid[6]$_DFF_P_ -> gen_engine[1].u_engine.error_i[12]$_DFF_P_
   residual to engine 2's slice (cycle 7)                64 endpoints  worst    486.8 ps  u_summing.residual_q[15]$_DFF_P_ -> gen_engine[2].u_engine.error_q[15]$_DFF_P_
   residual to engine 3's slice (cycle 7)                64 endpoints  worst    403.9 ps  u_summing.residual_i[14]$_DFF_P_ -> gen_engine[3].u_engine.error_i[14]$_DFF_P_
   residual to engine 4's slice (cycle 7)                64 endpoints  worst    354.2 ps  u_summing.residual_q[5]$_DFF_P_ -> gen_engine[4].u_engine.error_q[5]$_DFF_P_
   residual to engine 5's slice (cycle 7)                64 endpoints  worst    346.3 ps  u_summing.residual_q[5]$_DFF_P_ -> gen_engine[5].u_engine.error_q[5]$_DFF_P_

None of them binds. The residual's own stage (cycle 6) is the tightest of the summing stage at +75.3 ps, the
seven-term sum has +121.2 ps, and each slice's residual register has over 340 ps to spare, so no stage needs to be
added and the loop keeps release 1.1's cycles. The worst paths of the run lie inside the engines (the NCO's phase
register after a mode switch, +27.7 ps) and at crossings; ``runs/spc6-worst-paths.rst`` ranks them by class.

Own checks on the spc6 layout
-----------------------------

Each ran on the ECO stage's database of the first pass, or on the sources of the same commit.

=============================================  ========  ===================================================
Check                                          Result    Figures
=============================================  ========  ===================================================
make spc6-clock-tree                           pass      48 bank pins, worst 336.1 ps high phase (3.1 ps
                                                         margin) at gen_engine[3] bank 0; engine gates
                                                         348.7 to 351.9 ps (bound 347), at most 13.5 ps lost
                                                         after a gate (bound 14), loss at most 5.8 ps
                                                         (bound 10); core_clk 263.0 to 306.3 ps, skew 43.3 ps
make clock-corners (spc6, extracted wires)     pass      core_clk late 265.8 to 309.7 ps at SS with the
                                                         memory pins, skew 43.9 ps; lanes at most 128.5 ps,
                                                         skew at most 17.6 ps; TT 197.6 to 232.6 ps, FF
                                                         158.7 to 191.1 ps
make spc6-gray-buses                           pass      8 buses, worst bit 136.4 ps (write3), skew 24.3 ps
make spc6-latency                              pass      output 7, write-back 11, correction 14 cycles at
                                                         every bank
make spc6-bench-latency                        pass      spread 0.741 ns over ten re-locks (one core cycle)
make spc6-scan-shift                           pass      12 chains, 20,967 flops, 1,292 s
make spc6-slvt                                 pass      final netlist 8.81%, synthesized 3.39%
make spc6-check-floorplan                      pass      0 failed, utilization 63.0% at placement
make spc6-equivalence                          pass      ECO netlist equal to the spc6 RTL, 52 s
make spc6-xcheck                               pass      ID 0x5350_0264 after every reset
=============================================  ========  ===================================================

The clock corners ran on the parasitics of this run (``build/signoff-spc6-first/parasitics``, a copy of the run's
folder). The equivalence check compared the ECO netlist with scan_en and test_mode at 0 and the scan outputs
left out, as for spc.
