Pulse-width budget of the spc6 core tree
========================================

The template banks' clock pins need a high and a low phase of at least 333 ps. The core clock's half cycle is
370.35 ps, so each bank pin can lose 37.35 ps between the core_clk port and the pin. The clock tree check gave
spc6's trial tree (``build/spc6/cts/cts.odb``) a worst high phase of 334.4 ps at
``gen_engine[4].u_engine.gen_bank[0].u_bank.u_macro/wclk``, with only 5.1 ps of rise-minus-fall delay. The
specification, section Clock trees and power, expects the rise-minus-fall delay to be all that the check loses.
This record measures the loss stage by stage from the timer's own pulse-width figure and finds where the other
30.8 ps go.

How the budget is measured
--------------------------

``scripts/pulse_budget.tcl`` traces every bank clock pin back to the core_clk port. A stage is a cell and the
net that it drives, measured at the next cell's clock pin, and the first stage is the port's driver model (BUFx2)
and the net to the root inverter. The timer checks pulse width only at register and memory clock pins. The
script therefore hangs a small flop (DFFHQNx1) on each measured pin's net, at the pin, one at a time, and reads
that flop's pulse-width check. The flop only supplies the timer's credit for reconvergent pessimism at that
point. The arrivals come from the pin with no flop on the net, so the flop's own load (up to 0.62 ps on the
arrivals at the root input) stays out of the figures. At the engine gates' clock pins and at the bank pins,
which have checks of their own, the credit that the probe gives agrees with the timer's to within 0.016 ps.

Each width is then split into three parts, all of which sum to the timer's figure:

* the late rise-minus-fall delay (``r-f``), which is what the specification budgets,
* the spread between the late and early arrival of the closing edge that is left when the derates are set to
  1.0 (``cap``),
* the spread that the derates add, less the timer's credit (``ocv``).

The runs below use the slow corner (SS), the placement estimate of the wires and the constraints of the layout.
Each session took about one minute with four threads.

.. code-block:: text

   make -f Makefile -f spc6/clock.mk spc6-pulse-budget
   make -f Makefile -f spc6/clock.mk spc6-pulse-budget PULSE_BUDGET_DB=build/spc/cts/cts.odb PULSE_BUDGET_SETTINGS=flow/settings
   make -f Makefile -f spc6/clock.mk spc6-pulse-budget PULSE_GATES_OPEN=1

Worst bank of each engine
-------------------------

The table gives the width lost in each stage, in ps, at the worst bank pin of each engine, in the high phase,
which is the worse one at every bank. All six paths have the same structure, and the first three stages are
shared. Engine 1's last buffer before the gate is a BUFx8, and every other one is a BUFx12f.

=====  ==================================================  ======  ======  ======  ======  ======  ======
Row    Stage, measured at the next clock pin               Eng. 0  Eng. 1  Eng. 2  Eng. 3  Eng. 4  Eng. 5
=====  ==================================================  ======  ======  ======  ======  ======  ======
root   port driver model (BUFx2) and root net              11.5    11.5    11.5    11.5    11.5    11.5
root   root inverter (CKINVDCx16) and its net              1.9     1.9     1.9     1.9     1.9     1.9
trunk  second inverter (CKINVDCx16)                        6.9     6.9     6.9     6.8     6.8     6.8
trunk  branch buffer                                       -0.2    -0.3    0.1     -0.1    -0.1    0.4
trunk  buffer and net to the engine gate                   1.2     -0.4    0.6     2.4     2.9     1.0
gate   engine gate (ICGx8DC) and its net                   5.1     2.8     7.5     7.8     6.8     5.3
leaf   first buffer after the gate                         1.5     3.6     0.6     0.4     1.8     1.4
leaf   second buffer after the gate                        4.0     4.2     4.4     5.2     5.0     4.1
leaf   leaf driver (BUFx24) and the bank's net             0.6     0.5     0.6     -0.6    -0.6    0.8
\      width at the engine gate's clock pin                349.1   350.7   349.3   347.8   347.4   348.6
\      width at the bank pin                               337.9   339.7   336.3   335.0   334.5   337.1
=====  ==================================================  ======  ======  ======  ======  ======  ======

The worst pins are ``gen_bank[3]/rclk``, ``gen_bank[2]/rclk``, ``gen_bank[3]/rclk``, ``gen_bank[0]/wclk``,
``gen_bank[0]/wclk`` and ``gen_bank[2]/rclk`` of engines 0 to 5. Their rows, summed and split as loss =
r-f + cap + ocv (ps):

==========  ===================  ===================  ===================  ===================  =====
Engine      root                 trunk                gate                 leaf                 Total
==========  ===================  ===================  ===================  ===================  =====
0           13.4 = 3.1+9.9+0.5   7.8 = 1.8+5.8+0.3    5.1 = 2.0+2.2+1.0    6.1 = -1.6+7.3+0.4   32.5
1           13.4 = 3.1+9.9+0.5   6.2 = -0.4+6.3+0.3   2.8 = 0.0+1.6+1.2    8.2 = 0.3+7.6+0.3    30.7
2           13.4 = 3.1+9.9+0.5   7.6 = 0.9+6.4+0.3    7.5 = 3.4+2.8+1.4    5.6 = -1.8+7.0+0.4   34.1
3           13.4 = 3.1+9.9+0.5   9.1 = 2.1+6.6+0.3    7.8 = 3.1+2.9+1.8    5.0 = -1.9+6.6+0.3   35.4
4           13.4 = 3.1+9.9+0.5   9.6 = 2.2+7.0+0.4    6.8 = 1.8+3.0+2.0    6.1 = -1.9+7.6+0.4   35.9
5           13.4 = 3.1+9.9+0.5   8.3 = 1.5+6.4+0.3    5.3 = 1.9+2.2+1.2    6.3 = -1.1+7.0+0.4   33.3
1.0.1, 2    14.0 = 3.0+10.4+0.5  7.7 = 2.6+4.8+0.2    3.8 = 1.1+1.6+1.1    9.9 = 2.4+7.2+0.4    35.4
==========  ===================  ===================  ===================  ===================  =====

The last line is release 1.0.1's worst bank on its own trial tree (``build/spc/cts/cts.odb``), 335.0 ps at
``gen_engine[2].u_engine.gen_bank[2].u_bank.u_macro/rclk``. The 337.8 ps given for the release elsewhere was
measured on the routed ECO layout with extracted wires, so it cannot be compared with a tree at placement.

The worst bank in full (``build/spc6/cts/cts.odb``). The rise and fall columns are the late latencies of the
pin's own edges, and the credit column is the timer's credit there:

.. code-block:: text

   gen_engine[4].u_engine.gen_bank[0].u_bank.u_macro/wclk, high phase 334.5 ps (widths in the bank pin's phases, times in ps)
   row   cell                     reference    measured at                        rise   fall    high     low   loss    r-f    cap    ocv credit
   root  core_clk                 port         clkbuf_0_core_clk/A                31.1   25.6   358.9   367.8   11.5    5.5    5.8    0.3    1.9
   root  clkbuf_0_core_clk        CKINVDCx16   clkbuf_1_0_0_core_clk/A            53.2   56.3   356.9   361.5    1.9   -2.4    4.1    0.2    4.1
   trunk clkbuf_1_0_0_core_clk    CKINVDCx16   clkbuf_2_1__f_core_clk/A           88.1   80.6   350.1   362.3    6.8    4.4    2.3    0.1    6.5
   trunk clkbuf_2_1__f_core_clk   BUFx12f      clkbuf_leaf_3_core_clk/A          123.7  117.9   350.2   359.2   -0.1   -1.7    1.5    0.1    9.9
   trunk clkbuf_leaf_3_core_clk   BUFx12f      u_engine.u_clock_gate.u_cell/CLK  158.6  153.4   347.4   355.3    2.9   -0.5    3.2    0.2   12.9
   gate  gine.u_clock_gate.u_cell ICGx8DC      clkbuf_2_3_0__022778_/A           198.6  191.6   340.6   352.2    6.8    1.8    3.0    2.0   14.4
   leaf  clkbuf_2_3_0__022778_    BUFx12f      clkbuf_4_18__f__022778_/A         237.2  230.5   338.8   350.0    1.8   -0.3    2.0    0.1   17.9
   leaf  clkbuf_4_18__f__022778_  BUFx12f      memory_clock_driver_16/A          286.1  278.5   333.8   346.6    5.0    0.9    3.9    0.2   22.1
   leaf  memory_clock_driver_16   BUFx24       .gen_bank[0].u_bank.u_macro/wclk  341.8  336.7   334.5   342.8   -0.6   -2.4    1.7    0.1   27.5

Against the specification's budget
----------------------------------

The specification shares 37 ps of rise-minus-fall delay out as 10, 10, 3 and 10 ps with 4 ps of margin. The
worst of each row over the 48 bank pins:

==========================================  ======  ===========  ==========
Row                                         Budget  Worst r-f    Worst loss
==========================================  ======  ===========  ==========
port driver model and root inverter         10.0    3.1          13.4
trunk and branches to the engine gate       10.0    2.2          9.6
engine gate                                 3.0     3.4          8.0
levels after the gate and the leaf          10.0    0.4          8.2
all rows                                    33.0    6.5          35.9
==========================================  ======  ===========  ==========

Rise-minus-fall uses 6.5 ps of the 33 ps at most, although the gate row's 3 ps is exceeded at engines 2 and 3
(3.4 and 3.1 ps). The width lost is another matter: it is 30.8 to 35.9 ps at the worst bank of each engine, and
the margin left at 333 ps is 1.4 ps, not 4 ps.

Cause
-----

The timer checks a high phase as the half cycle plus the early arrival of the falling edge less the late arrival
of the rising edge, plus its credit for reconvergent pessimism. The two edges are different transitions, and the
credit gives back the derates only. Of the 35.9 ps lost at the worst bank, 5.1 ps are rise-minus-fall, 27.5 ps
come from the early and late pin capacitance, and 3.3 ps are derates that the credit leaves.

The capacitance part is present without any derate. With the derates set to 1.0 in the check's session, the
early and late arrivals of the worst bank's falling edge are still 27.5 ps apart, the credit is 0 and the width
is 337.9 ps. ASAP7's Liberty gives every clock input a capacitance range, and the timer loads each net with the low
ends for early arrivals and the high ends for late ones:

==================  ========================  ==========
Cell                Pin                       Range, fF
==================  ========================  ==========
CKINVDCx16          A (root, second level)    6.43-9.19
BUFx12f             A                         1.69-2.26
BUFx24              A (leaf driver)           1.68-2.27
ICGx8DC             CLK                       3.50-5.75
==================  ========================  ==========

The early delays are therefore shorter, and so are the early slews, which shorten the next stage again. The
port stage shows it most: the BUFx2 driver model drives 6.4 fF early and 9.2 fF late, its slew at the root is
52 ps early and 69 ps late, and it loses 11.5 ps (5.5 ps rise-minus-fall and 5.8 ps of capacitance). The
capacitance part grows with the insertion delay, and at the worst bank it is 8% of the 342 ps late latency.

The derates cost little except at the engine gate. Elsewhere the credit takes the derate on the smaller of the
two edges' early delays, so 0.1 to 0.5 ps per row stays, 1.3 ps in all at the worst bank. At the gate 1.0 to
2.0 ps stay. The ICGx8DC model has two falling arcs from CLK, one for an open gate (ENA or SE at 1) and one for
a closed gate, and the timer credits the derates of the gate's stage only partly while both can apply. With
every gate's enable held at 1 by case analysis in the session (``PULSE_GATES_OPEN=1``), the arrivals are
unchanged, the gate row's ``ocv`` at the worst bank falls from 2.0 to 0.1 ps and the worst bank rises from 334.5
to 336.3 ps. Holding SE at 0 alone changes nothing.

Proposed account and budget
---------------------------

Proposed text for the specification, section Clock trees and power, in place of the sentences on the OCV spread
and the table:

   The timer checks each phase at a bank clock pin as the half cycle plus the early arrival of the closing
   edge, less the late arrival of the opening edge, plus its credit for reconvergent pessimism. The credit
   gives back the derates on the shared path and nothing else. The width therefore loses three parts: the
   late rise-minus-fall delay; the spread between early and late arrival that the timer finds without
   derates, because it times early arrivals with the low end of each clock pin's Liberty capacitance range
   and late ones with the high end; and the part of the derates that the credit leaves, mostly at the
   engine clock gate, whose two falling arcs (gate open, gate closed) keep up to 2 ps of its derate from
   being credited. The 37.35 ps between the half cycle and 333 ps are shared out as follows, as widths lost
   in the timer's check at SS.

   ============================================================  =======
   Stage to a bank clock pin                                     Width
                                                                 lost
   ============================================================  =======
   Port driver model (BUFx2), root inverter and the root's net   13.5 ps
   Trunk and branches to the engine gate's clock pin             9.85 ps
   Engine clock gate (ICGx8DC) and levels after it, the leaf     14.0 ps
   driver and the bank's net
   ============================================================  =======

   The width at each engine gate's clock pin must therefore be at least 347 ps, and the width lost from there
   to each bank pin at most 14 ps. The rise-minus-fall delay at a bank pin is at most 10 ps.

The first row is set by the pin, the driver model and the root cell, and measured 13.4 ps on spc6 and 14.0 ps on
release 1.0.1. The split at the gate's clock pin is the one place where the timer has a check of its own inside
the tree, so the clock tree check can hold both halves without probes. On spc6's trial tree the two halves
measure 23.0 ps and 12.9 ps at the worst bank (19.6 to 23.0 ps and 10.2 to 13.0 ps over all banks), and on
release 1.0.1's tree 21.3 to 22.6 ps and 8.1 to 13.7 ps. The budget has no margin left within it. The trial tree
leaves 1.4 ps at placement, and routing gave release 1.0.1 another 2.8 ps (335.0 ps here, 337.8 ps extracted on
the ECO layout), which is not known for spc6 until it is routed.

Bounds for the clock tree check:

* ``CLOCK_PULSE_WIDTH_LIMIT`` stays at 333. It is the timer's own figure and holds all three parts.
* ``CLOCK_GATE_WIDTH_LIMIT=347`` and ``CLOCK_GATE_LOSS_LIMIT=14``, new and optional, split that limit at each
  engine gate's clock pin. They are off unless set, and release 1.0.1's ``make clock-tree`` output is the same as
  before, line for line.
* ``CLOCK_DUTY_LOSS_LIMIT`` at 37 ps bounds nothing that the check can reach, because 26 to 31 ps of the worst
  banks' width go elsewhere first. 10 ps is the most rise-minus-fall that still meets 333 ps with the least capacitance and
  derate loss measured at a worst bank (24.0 + 2.2 ps on release 1.0.1). spc6's trial tree has 6.5 ps at most,
  release 1.0.1's tree 9.2 ps.

The stage-wise bound on spc6's trial tree (``make clock-tree CHECK_DB=build/spc6/cts/cts.odb
FLOW_SETTINGS=flow/spc6/settings CLOCK_GATE_WIDTH_LIMIT=347 CLOCK_GATE_LOSS_LIMIT=14``) passes, with engine 4's
gate the narrowest:

.. code-block:: text

   gen_engine[4].u_engine.gen_bank[0].u_bank.u_macro/wclk gen_engine[4].u_engine.u_clock_gate.u_cell/CLK   high   347.4   334.4    12.9  pass
   clock tree: 48 bank clock pins within the bounds at and after their engine gates
   clock tree: PASS, insertion within 380 ps, skew within 60 ps, 48 bank clock pins within 37 ps of loss and 333 ps of pulse width

Release 1.0.1's tree passes the same bounds (gate pins 347.8 ps at least, 13.7 ps lost at most).

Failures seen
-------------

==============================================================  ==============================================
Bad input                                                       Result
==============================================================  ==============================================
``CLOCK_GATE_WIDTH_LIMIT=347.5`` on spc6's trial tree           ``gen_engine[4].u_engine.u_clock_gate.u_cell/CLK
                                                                high phase 347.4 ps``, ``FAIL, 1 faults``
``PULSE_BUDGET_DB=build/spc6/place/placed.odb`` (no tree)       ``FAIL, no clock tree on core_clk lane_clk0
                                                                ...``
==============================================================  ==============================================

The budget script also stops with a FAIL line when a measured pin has no pulse-width check, when a probe's
credit differs from the timer's own by more than 0.1 ps at a gate or bank pin, when the bank pins' widths move
after the probes are taken out, and on a database with routed wires. These were not provoked.

Buffer at the core_clk pin
--------------------------

The first whole sign-off run left the worst of the 48 bank pins at 336.1 ps, 3.1 ps above 333 ps, against 4.8
ps in release 1.1. The largest single loss on every path was the port stage: the constraints' BUFx2 driver model
sees the root inverter's input, 6.4 fF early and 9.2 fF late, so its early and late slews at the root differ by
17 ps, and the stage loses 11.5 ps of the 13.4 ps in the root row. The capacitance spread of a pin grows with its
capacitance, and a CKINVDCx16 has the largest input of the clock cells (BUFx12f 1.69 to 2.26 fF).

The change puts a BUFx12f between the pin and the root inverter, at the pin, once the tree is built and before
the repairs (``clock_port_buffers`` in spc6's clock tree settings, ``flow/cts.tcl``). The rest of the tree is
built as before. Releases 1.0.1 and 1.1 do not set it and rebuild byte for byte. The buffer was first put into the
trial tree's database by hand (no repair after it): the worst bank rose from 334.4 ps to 343.1 ps with a
BUFx12f, 341.6 ps with a BUFx12 and 341.4 ps with a BUFx8, whose weaker output stages drive the inverter's
capacitance range with more spread.

The tree rebuilt with the buffer, at SS with the placement estimate (``make spc6-pulse-budget``), commit
85c4a7e. Loss per row at the worst bank pin of each engine, in ps, as loss = r-f + cap + ocv:

==========  ===================  ===================  ===================  ===================  =====  ======
Engine      root                 trunk                gate                 leaf                 Total  Width
==========  ===================  ===================  ===================  ===================  =====  ======
0           6.0 = -0.9+6.4+0.4   6.7 = 1.0+5.5+0.2    5.1 = 2.0+2.2+0.9    6.0 = -1.5+7.1+0.4   23.8   346.5
1 (low)     7.8 = 0.9+6.6+0.3    7.9 = 1.2+6.4+0.3    2.6 = 0.0+1.7+0.9    8.3 = 0.3+7.7+0.3    26.6   343.7
2           6.0 = -0.9+6.4+0.4   6.6 = 0.1+6.1+0.3    7.4 = 3.4+2.8+1.2    5.6 = -1.8+7.0+0.4   25.6   344.9
3           6.0 = -0.9+6.4+0.4   7.9 = 1.3+6.4+0.2    7.8 = 3.1+2.9+1.8    5.0 = -1.9+6.6+0.3   26.7   343.7
4           6.0 = -0.9+6.4+0.4   8.4 = 1.4+6.8+0.3    6.8 = 1.8+3.0+2.0    6.1 = -1.9+7.6+0.4   27.3   343.1
5           6.0 = -0.9+6.4+0.4   7.2 = 0.7+6.2+0.3    5.2 = 1.9+2.2+1.1    6.3 = -1.1+7.0+0.4   24.8   345.7
==========  ===================  ===================  ===================  ===================  =====  ======

The worst bank is the same pin as before, and its root row falls from 13.4 to 6.0 ps (high phase). The port
stage now loses 2.8 ps, the buffer 1.5 ps and the root inverter 1.7 ps:

.. code-block:: text

   gen_engine[4].u_engine.gen_bank[0].u_bank.u_macro/wclk, high phase 343.1 ps (widths in the bank pin's phases, times in ps)
   row   cell                     reference    measured at                        rise   fall    high     low   loss    r-f    cap    ocv credit
   root  core_clk                 port         clock_port_buffer_core_clk/A       11.2    9.7   367.6   370.2    2.8    1.5    1.3   -0.0    0.9
   root  ock_port_buffer_core_clk BUFx12f      clkbuf_0_core_clk/A                37.1   36.5   366.1   366.9    1.5   -0.9    2.2    0.2    3.1
   root  clkbuf_0_core_clk        CKINVDCx16   clkbuf_1_0_0_core_clk/A            56.6   55.7   364.4   362.5    1.7   -1.5    2.9    0.2    4.6
   trunk clkbuf_1_0_0_core_clk    CKINVDCx16   clkbuf_2_1__f_core_clk/A           85.2   82.5   358.7   363.2    5.7    3.5    2.1   -0.0    7.0
   trunk clkbuf_2_1__f_core_clk   BUFx12f      clkbuf_leaf_3_core_clk/A          120.4  119.5   358.9   360.2   -0.1   -1.7    1.5    0.1   10.4
   trunk clkbuf_leaf_3_core_clk   BUFx12f      u_engine.u_clock_gate.u_cell/CLK  155.4  154.9   356.0   356.2    2.9   -0.5    3.2    0.2   13.4
   gate  gine.u_clock_gate.u_cell ICGx8DC      clkbuf_2_3_0__022778_/A           195.4  193.1   349.2   353.2    6.8    1.8    3.0    2.0   14.9
   leaf  clkbuf_2_3_0__022778_    BUFx12f      clkbuf_4_18__f__022778_/A         234.0  232.0   347.5   351.0    1.8   -0.3    2.0    0.1   18.4
   leaf  clkbuf_4_18__f__022778_  BUFx12f      memory_clock_driver_16/A          282.8  280.0   342.5   347.6    5.0    0.9    3.9    0.2   22.6
   leaf  memory_clock_driver_16   BUFx24       .gen_bank[0].u_bank.u_macro/wclk  338.6  338.2   343.1   343.7   -0.6   -2.4    1.7    0.1   28.0

On the routed layout, with extracted wires, the clock tree check (``make spc6-clock-tree``) gives:

=====================================  ======================  ======================
Figure at SS, extracted wires          Before (first pass)     After (buffer)
=====================================  ======================  ======================
Worst bank pin, width                  336.1 ps (high)         344.4 ps (low)
Margin above 333 ps                    3.1 ps                  11.4 ps
Worst bank pin                         engine 3, bank 0        engine 4, bank 3
Narrowest engine gate clock pin        349.0 ps                356.4 ps
Most width lost after a gate           12.9 ps                 12.0 ps
Most rise-minus-fall at a bank pin     5.8 ps                  1.3 ps
core_clk insertion, minimum-maximum    263.0-306.3 ps          259.6-302.8 ps
core_clk skew                          43.3 ps                 43.2 ps
=====================================  ======================  ======================

The before column was measured again on a copy of the first pass's layout (DEF f6cef67532f8), the after column
on the layout of commit 85c4a7e (DEF 3cee417ec771). The insertion delay fell by 3.4 ps although a stage was
added, because the driver model now drives 2.3 fF in place of 9.2 fF. Setup at SS after the ECO stage rose from
+22.1 to +33.9 ps and hold at FF stayed at +4.5 ps (+4.6 ps before). The margin of 11.4 ps is more than
release 1.1's 4.8 ps, and the spec's stage bounds (347 ps at each gate, 14 ps after it) hold with 9.4 and
2.0 ps to spare.

Left open
---------

* The budget script needs estimated wires, because a probe cannot join an extracted net, so the routed layouts
  are not measured stage by stage. The stage-wise bound of the clock tree check reads the timer's own checks
  and runs on any layout, but it was not run on release 1.0.1's ECO layout, which this build does not hold.
* The probes' nets take the clock wires' values (M5) for signal nets too, because the wire estimate takes a
  clock net that gains a pin for a signal net. The bank pins' widths moved by 0.02 ps at most.
