Colesberg-SPC integration notes
===============================

Colesberg-SPC (``spc``) is the receive spur canceller of the modem, a flat ASAP7 hard block of 234.36 x
117.18 um. It takes four serial lanes on the west edge, each on its own recovered clock, and issues one
corrected complex sample per core cycle on the east edge. Its registers sit on an APB3 bus at the north edge,
and its 12 scan chains enter and leave at the south edge. The function, ports and registers are given in the
Colesberg-SPC specification and the Colesberg-SPC interface.

You receive the block as release 1.2, the hand-off views of its signed-off layout. Release 1.2 is a functional
ECO on the routed layout of release 1.0.1, which adds the adaptation hold of release 1.1 and mends the elastic
buffers' crossings (section Release 1.2). The ECO keeps the outline, every pin, the placement of every cell that
it kept and the clock tree, so the figures of these notes are those of release 1.0.1's layout (commit 35d3874,
byte for byte the layout of release 1.0, commit 6948bf1) unless section Release 1.2 gives others. The views
carry timing models for both modes, with pulse widths and reset bounds from flat timing, each checked against
flat timing of the layout, and an abstract whose pins and obstructions are checked against the layout.
``make views VIEWS_FROM=build/eco1/eco VIEWS_NAME=eco1 VIEWS=build/eco1/views`` writes release 1.2's views
into ``build/eco1/views/``, and ``make views`` release 1.0.1's into ``build/spc/views/`` (Hand-off views of the
final layout). You place the block as a macro, reach its signal pins at its edges and its supplies on M7, and
time it with one timing model per corner and chip mode, or flat with its netlist and parasitics.

Abstract
--------

The figures of this section were read by script from the abstract (``spc.lef``) and from the DEF of the final
layout (``build/spc/eco/eco.def``). The two agree in the shape, layer and place of all 282 signal pins.

Outline and signal pins
~~~~~~~~~~~~~~~~~~~~~~~

The outline is 234.36 x 117.18 um (27,462 um2), class BLOCK, with its origin at the lower left corner. Every
cell lies in the core, 1.08 um inside the outline on each side. Each signal pin is a single shape at the
outline, 24 nm wide and 84 nm deep, on M4 on the west and east edges and on M5 on the north and south edges.
The pins lie on the 48 nm tracks of their layer (12 nm offset), at least 96 nm apart and at least 2 um from a
corner. The bits of a bus are not in bit order along the edge, so you take each bit's place from the abstract.

.. list-table:: Signal pins by edge (y for the west and east edges, x for the north and south edges)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Clock and reset (um)
   * - West, lane 0
     - M4
     - lane_data0[31:0], lane_clk0, lane_rst_n0
     - 112.812 to 90.636
     - lane_clk0 91.884, lane_rst_n0 90.636
   * - West, lane 1
     - M4
     - lane_rst_n1, lane_clk1, lane_data1[31:0]
     - 87.276 to 61.932
     - lane_rst_n1 87.276, lane_clk1 84.012
   * - West, lane 2
     - M4
     - lane_rst_n2, lane_clk2, lane_data2[31:0]
     - 58.572 to 33.324
     - lane_rst_n2 58.572, lane_clk2 57.996
   * - West, lane 3
     - M4
     - lane_rst_n3, lane_clk3, lane_data3[31:0]
     - 29.772 to 4.428
     - lane_rst_n3 29.772, lane_clk3 29.676
   * - North, centre
     - M5
     - core_clk, core_rst_n
     - 112.236 to 122.124
     - core_clk 112.236, core_rst_n 122.124
   * - North, east third
     - M5
     - prdata, presetn, paddr[11:2], pwdata, penable, psel, pready, pwrite, pslverr, pclk
     - 156.300 to 213.804
     - pclk 168.300, presetn 160.332
   * - North, east third
     - M5
     - paddr[1:0] (not read)
     - 232.236 to 232.332
     -
   * - East
     - M4
     - smp_tag[1:0], smp_data[31:0], smp_valid
     - 69.708 to 33.324
     - smp_valid 64.620
   * - South
     - M5
     - scan_in[11:0]
     - 2.028 to 3.084
     -
   * - South
     - M5
     - scan_out[11:0]
     - 116.364 to 117.420
     -
   * - South
     - M5
     - scan_en, test_mode
     - 132.876 and 160.044
     -

Each lane keeps to its own quarter of the west edge, lane 0 northmost, with its clock and reset beside its
data.

Supply pins
~~~~~~~~~~~

VDD and VSS are each 22 straps on M7, 0.544 um wide, running the full height of the block from y = 0 to
117.18 um at a pitch of 10.8 um. The VSS straps are centred at x = 2.080 + 10.8 k um and the VDD straps at
x = 3.168 + 10.8 k um (k = 0 to 21). The abstract writes each strap as three rectangles, the strap and a
32 nm end piece at each edge, so each net has 66 pin shapes. The M1 rails and the M5 and M6 straps inside
are not pins. You connect every strap of both nets to your grid on M8, with vias along the strap's length,
because the static IR analysis (see Power) fed the straps as ideal sources over their whole length.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block's signals route on M2 to M7, and the block has no shape above M7 (sign-off routing check, 0 nets
above M7). You may
route over it on M8 (horizontal) and M9 (vertical). Both layers have an 80 nm pitch with tracks from 0.116 um,
which gives 1,464 M8 tracks and 2,928 M9 tracks across the outline.

The abstract's obstructions on M1 to M7 are the block's own shapes and not a cover, as the shares of the
outline that they take show. The cut layers V1 to V6 are covered over the whole outline.

=====  ==========================
Layer  Share of the outline
=====  ==========================
M1     93%
M2     94%
M3     82%
M4     83%
M5     55%
M6     68%
M7     39%
=====  ==========================

Your router would therefore find gaps on M5 to M7. Put a routing blockage on M1 to M7 over the whole outline,
because the block's timing and parasitics count no wire of yours beside its nets. The obstructions also carry
the LVT and SLVT implant layers (LVTN, LVTP, SLVTN, SLVTP), which end at the core edge.

Placement and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~

Place the block at R0 or MY with its origin on a multiple of 0.048 um in x and in y, so that its pins stay on
your M4 and M5 tracks. MX and R180 put the west and east pins 36 nm off the M4 tracks, because the height is
not a whole number of 48 nm tracks. The abstract has no halo. Keep your cells out of the outline, and leave
room outside each pin for your router to reach it along its track (horizontally on M4 at the west and east
edges, vertically on M5 at the north and south edges).

Clocks
------

The six clocks are asynchronous to one another in both modes. Every path between core_clk and another clock
is bounded to 600 ps with no hold check, and the crossings are built as the Colesberg-SPC specification
describes in section Clocks, resets and crossings.

.. list-table:: Clocks in the constraints
   :header-rows: 1

   * - Clock pin
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 0.7407 ns (1.35 GHz)
     - 10 ns
     - 25 ps
     - 8 ps
   * - lane_clk0 to lane_clk3
     - 3.1996 ns (312.5 MHz + 100 ppm)
     - 10 ns
     - 100 ps
     - 8 ps
   * - pclk
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

Mean arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints time most ports against the mean clock arrival at the registers that face the ports. The
third whole sign-off run measured these means on extracted wires. Each cell
gives the mean and, in parentheses, the largest distance of one port register from it. The sign-off holds that
distance to 5% of the func period (37.0 ps on core_clk, 160.0 ps on the lane clocks, 500 ps on pclk). Shift
mode gives the same figures.

.. list-table:: Mean clock arrival at the port registers in ps, third whole sign-off run
   :header-rows: 1

   * - Clock
     - Port registers
     - SS
     - TT
     - FF
   * - core_clk
     - 49
     - 224.7 (11.7)
     - 168.0 (6.8)
     - 136.7 (4.6)
   * - lane_clk0
     - 33
     - 80.6 (0.6)
     - 59.6 (0.7)
     - 48.0 (0.8)
   * - lane_clk1
     - 33
     - 75.7 (0.7)
     - 55.8 (0.6)
     - 44.8 (0.8)
   * - lane_clk2
     - 33
     - 81.5 (1.3)
     - 60.5 (1.1)
     - 49.1 (1.4)
   * - lane_clk3
     - 33
     - 88.8 (1.2)
     - 66.6 (1.5)
     - 54.6 (1.7)
   * - pclk
     - 79
     - 85.8 (4.5)
     - 63.8 (3.0)
     - 51.5 (1.9)

Balance the clocks of your registers that talk to the block against these means, because the block's port
budgets assume that your flops see the clock when its port registers do.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The figures of this table come from the clock tree record (Clock trees), which measures each clock on the
ECO layout's extracted wires at SS, TT and FF (``make clock-corners``). Each figure is the late latency of the
rising edge from the clock pin, over the register and memory clock pins of the clock, with the constraints'
5% derates at every corner. The Colesberg-SPC specification, section Clock trees and power, holds core_clk and
each lane clock to 380 ps of insertion and 60 ps of skew at SS.

.. list-table:: Clock insertion and skew on extracted wires, in ps
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum insertion
     - Maximum insertion
     - Skew
   * - core_clk
     - SS
     - 231.3
     - 273.9
     - 42.7
   * - core_clk
     - TT
     - 174.0
     - 208.4
     - 34.4
   * - core_clk
     - FF
     - 142.3
     - 172.2
     - 29.9
   * - lane_clk0
     - SS
     - 91.0
     - 95.1
     - 4.1
   * - lane_clk0
     - TT
     - 66.7
     - 71.0
     - 4.3
   * - lane_clk0
     - FF
     - 53.1
     - 57.6
     - 4.4
   * - lane_clk1
     - SS
     - 86.2
     - 100.0
     - 13.8
   * - lane_clk1
     - TT
     - 62.9
     - 74.0
     - 11.1
   * - lane_clk1
     - FF
     - 50.0
     - 59.6
     - 9.6
   * - lane_clk2
     - SS
     - 92.6
     - 108.1
     - 15.5
   * - lane_clk2
     - TT
     - 67.8
     - 80.3
     - 12.5
   * - lane_clk2
     - FF
     - 54.2
     - 65.0
     - 10.8
   * - lane_clk3
     - SS
     - 99.9
     - 117.7
     - 17.9
   * - lane_clk3
     - TT
     - 74.2
     - 88.9
     - 14.8
   * - lane_clk3
     - FF
     - 60.1
     - 73.1
     - 13.0
   * - pclk
     - SS
     - 92.4
     - 100.6
     - 8.2
   * - pclk
     - TT
     - 68.8
     - 74.2
     - 5.5
   * - pclk
     - FF
     - 55.8
     - 59.3
     - 3.6

What the lane PHYs may assume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Lane N's data are timed against the rising edge of lane_clkN at the block's pins, not against the clock
  inside the block. A new word may arrive from 0.25 ns to 1.4 ns after that edge and must then stay until
  0.25 ns after the next one. The timing models ask for at most 60.5 ps of setup (SS) and 13.6 ps of hold
  (FF) at the pins, at zero input slew, so that window leaves about 1.6 ns of setup margin and 0.23 ns of hold
  margin for the skew of your routing between a lane's clock and its data.
* The lane clocks run at 312.5 MHz within 100 ppm, at any phase to one another and to core_clk. Each phase
  of a lane clock needs at most 341.3 ps at the pin at SS and zero slew (timing models), far less than the
  1.6 ns of a 50% clock.
* The lanes may be skewed against one another by up to 12 words plus one word of fill at the reset value of
  RELEASE (64).
* A lane clock may stop. With its reset held the lane leaves the groups at once, and with its reset released
  it times out after 64 core cycles. The other lanes continue in both cases.

The core_clk duty cycle
~~~~~~~~~~~~~~~~~~~~~~~

The template banks need high and low phases of at least 333 ps at their clock pins. The specification's
budget for the loss along the tree gives the port's driver and the first clock inverter 10 ps, with a root
net of 10 fF or less, and the core_clk pin presents 10.0 fF at SS. Drive core_clk from a clock cell close to
the pin, with no more duty-cycle loss than a BUFx2 driving that pin.

The timing models carry this pulse width at core_clk, referred to the pin. At zero slew the SS func model asks
for 352.9 ps high and 354.9 ps low, together 707.8 ps of the 740.7 ps period, so your clock may lose up to
32.9 ps of duty cycle at the pin. TT asks for 347.5 and 348.6 ps, FF for 345.0 and 346.5 ps. The figures come
from the flat timing of the layout (Hand-off views of the final layout, section Pulse width in the models), and
a chip-level timer that uses the models sees the same margin as flat timing, less 0.3 to 1.6 ps.

Port timing
-----------

The constraints time each port in both sign-off modes as follows. A port against the mean arrival is timed
from the mean clock arrival at the registers that face the ports (see Clocks), not from the clock pin.

.. list-table:: Port delays in the constraints
   :header-rows: 1

   * - Ports
     - Mode
     - Clock and reference
     - Late (max)
     - Early (min)
   * - lane_dataN, input
     - func
     - lane_clkN at the pin
     - 1.4 ns
     - 0.25 ns
   * - smp_valid, smp_tag, smp_data, output
     - func
     - core_clk, mean arrival
     - 0.3 ns
     - 0
   * - psel, penable, pwrite, paddr, pwdata, input
     - func
     - pclk, mean arrival
     - 4.5 ns
     - 0
   * - prdata, pready, pslverr, output
     - func
     - pclk, mean arrival
     - 4.5 ns
     - 0
   * - scan_in[N], scan_out[N]
     - func
     - chain N's clock, mean arrival
     - 30% of the period (222.2 ps on core_clk, 959.9 ps on the lane clocks, 3.0 ns on pclk)
     - 0
   * - scan_en, test_mode, input
     - func
     - core_clk, mean arrival, both held at 0
     - 222.2 ps
     - 0
   * - every port but the resets
     - shift
     - its own clock, mean arrival
     - 3.0 ns
     - 0
   * - core_rst_n, lane_rst_nN, presetn
     - both
     - none
     - 600 ps from the pin
     - no hold check

An input delay is the part of the cycle that your side takes before the pin. An output delay is the part left
to you after the pin, so you have 0.3 ns from the sample pins to your registers, less their setup. An early
delay of 0 means that an input must not change before the clock edge at the block's mean arrival, and that an
output may change right after it.

The timing models give the delay from each clock pin to the outputs, with the block's own tree included.
The table gives it at 4 fF and zero clock slew.

.. list-table:: Clock-to-output at the pins, timing models
   :header-rows: 1

   * - Outputs
     - Clock
     - Latest, SS
     - Earliest, FF
   * - smp_valid, smp_tag, smp_data
     - core_clk
     - 354.1 ps
     - 161.7 ps
   * - prdata, pready, pslverr
     - pclk
     - 208.3 ps
     - 84.9 ps
   * - scan_out[0] to scan_out[6]
     - core_clk
     - 444.6 ps
     - 176.2 ps
   * - scan_out[7] to scan_out[10]
     - lane clocks
     - 332.7 ps
     - 145.1 ps
   * - scan_out[11]
     - pclk
     - 329.6 ps
     - 166.9 ps

Drivers and loads
~~~~~~~~~~~~~~~~~

The constraints drive every input, the clocks included, from a BUFx2_ASAP7_75t_L and load every output with
4 fF, in both modes. Each clock pin meets the CKINVDCx16 root of its tree, and every other input meets one
buffer inside the block. The TT model gives 10.1 to 10.7 fF on the clock pins, 0.8 to 2.7 fF on the resets,
0.7 to 1.3 fF on the lane and bus inputs (paddr[1:0] aside, which are not read), 0.8 to 2.0 fF on scan_in and
1.4 fF on scan_en and test_mode. The models accept input slews up to 316 to 320 ps, the max_transition of
each pin, and tabulate output loads up to 92.16 fF. The block's own electrical check was run at 4 fF, so keep
the output loads near that or time them with the models.

Using the constraints and the mode files
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints/spc.sdc`` is the block's only source of constraints. It takes its mode from ``SIGNOFF_MODE``
(``func`` or ``shift``), and with none set it gives the layout's own mode, which leaves scan_en and test_mode
free. It finds the mean arrival at the registers with ``at_mean_arrival`` from the sign-off command's SDC
library, so it needs the block's database with its clock tree, and it names the block's ports. You cannot
read it at the chip level as it stands.

The views hold the two sign-off modes written out flat, ``spc_func.sdc`` and ``spc_shift.sdc``. Every figure is
resolved, and each mean arrival stands as the clock pin of one register whose arrival was nearest the mean
at SS (``-reference_pin``). For core_clk that register is ``gen_engine[0].u_engine.weight[6][6]$_DFF_P_`` and
for pclk ``u_registers.pready$_DFF_P_``. Use the mode files in three ways:

* To time the block alone, read ``spc.v``, the SPEF of the corner and one mode file. This repeats the
  sign-off's timing of that mode.
* To budget your paths to and from the block, take the port delays above as the block's side of each path.
* To time the chip flat, with ``spc.v`` and the SPEF under your top, carry the block's exceptions into your
  constraints with hierarchical names and your own clock names. These are the 600 ps bounds and the removed
  hold checks between core_clk and the other five clocks and from the six resets, the 333 ps pulse width at the
  41 memory clock pins, the memories' derates of 0.90 and 1.10, and the case analysis of scan_en and test_mode
  for each mode. Without them your timer takes the block's synchronizers for synchronous paths.

With the timing models you need none of the port delays, because the models' arcs stand in for them.

Resets
------

Every reset is active low, asserted asynchronously and released through a synchronizer in the domain that it
clears. The synchronizer's two stages with an asynchronous clear are followed by two plain flops, and only
their output drives the domain's synchronous resets. A reset therefore acts on the third edge of its domain's
clock after it falls, and ends after the fourth edge after it rises. The clocks must run for a reset to act.
In test mode the reset inputs bypass the synchronizers and act directly.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Clears
     - Effect
   * - core_rst_n
     - the core domain, the lane side of every buffer and the bus side's view of the core
     - Every register returns to its reset value, no mode is loaded and every lane is disabled, so no sample
       leaves until you enable the lanes again. The sample outputs are 0 from the third core_clk edge after
       the fall. A clear of every bank runs with the engines disabled.
   * - lane_rst_nN
     - lane N's receiver and both sides of its buffer
     - Lane N unlocks at once in the core's view and leaves the groups. If it was the reference lane, the
       scheduler restarts on the lowest-numbered locked lane. The other paths lose nothing. Lane N joins
       again at a frame start once it has locked again.
   * - presetn
     - the bus side of the register file
     - The bus side returns to idle. From the third pclk edge after the fall to the fourth after the rise,
       pready, pslverr and prdata are 0 and no access is taken. An access in progress is dropped on the bus
       side. It may already have been performed in the core, and it is never performed twice.

Order
~~~~~

No order between the resets is required, because each side of a crossing waits for the other side to be
idle, and a lane's read side leaves reset only after its lane side has. Start the chip as follows:

#. Start core_clk and pclk, and hold core_rst_n, presetn and every lane_rst_nN low.
#. Release core_rst_n and presetn.
#. Write LANES with FRAME_LEN, REF_LANE and the ENABLE bits in one access. FRAME_LEN changes only while every
   lane was disabled before the write. Write RELEASE if 64 does not suit the lanes' skew, and write MODE.
#. Release each lane_rst_nN once its PHY's clock runs, in any order.

Cycles until a port takes a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One more edge can pass where a release falls close to an edge, because the synchronizer samples it.

.. list-table:: First transfer after a release
   :header-rows: 1

   * - Ports
     - Takes a transfer from
   * - Register bus
     - The fifth pclk edge after the later of presetn and core_rst_n rises. The access then usually ends three
       to five pclk cycles later (Colesberg-SPC interface, section Register bus).
   * - lane_dataN
     - The first word that the receiver classifies is the one at the pins at the fourth lane_clkN edge after
       the later of lane_rst_nN and core_rst_n rises. Words are classified only while LANES.ENABLE[N] is set,
       which reaches the lane two lane_clkN edges after the write. It stores samples from the first sample
       after the third marker in place, two to three frames after the lane is enabled. The core side of the
       buffer leaves reset about five lane_clkN cycles and three core_clk cycles after the release.
   * - smp_valid, smp_tag, smp_data
     - The reference lane's first sample after lock leaves RELEASE + 7 + p core cycles after its entry becomes
       visible to the core, with p the reference lane's number, and the other admitted paths leave beside it
       in path order (Colesberg-SPC interface, section Sample output).

The register bus during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bus side sees core_rst_n through its own synchronizer in pclk. An access whose first access cycle ends at
a pclk edge from the third after core_rst_n falls to the fourth after it rises ends after one wait state, with
pslverr high and prdata 0, and is not performed. An access already in progress when core_rst_n falls ends with
pslverr if it has not ended by the third pclk edge after the fall (the fourth where the fall is close to an
edge), and otherwise it ends as usual. Either way it may have been performed before the reset. The bus
outputs are not held at 0 during a core reset, only during presetn.

Test
----

Scan flops replace every functional flop without an asynchronous clear after the floorplan, and the chains
were stitched by location, each on one clock. The final netlist holds 12 chains of 14,576 flops in all,
counted by ``make scan-trace SCAN_NETLIST=build/spc/views/spc.v``. The 22 flops with an asynchronous clear,
the first two stages of the 11 reset synchronizers, stay outside the chains, and no chain ends on a
synchronizer's first stage.

.. list-table:: Scan chains of the final netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - scan_out[N] gives
   * - 0
     - core_clk
     - 2,018
     - the bit as shifted in
   * - 1
     - core_clk
     - 2,018
     - the bit as shifted in
   * - 2
     - core_clk
     - 2,018
     - the bit as shifted in
   * - 3
     - core_clk
     - 2,019
     - the inverted bit
   * - 4
     - core_clk
     - 2,018
     - the bit as shifted in
   * - 5
     - core_clk
     - 2,018
     - the bit as shifted in
   * - 6
     - core_clk
     - 2,019
     - the inverted bit
   * - 7
     - lane_clk0
     - 91
     - the inverted bit
   * - 8
     - lane_clk1
     - 91
     - the inverted bit
   * - 9
     - lane_clk2
     - 91
     - the inverted bit
   * - 10
     - lane_clk3
     - 91
     - the inverted bit
   * - 11
     - pclk
     - 84
     - the bit as shifted in

Chain N runs from scan_in[N] to scan_out[N]. The longest chain sets one load of 2,019 shift cycles, or
20.19 us at 100 MHz. The scan shift simulation of ``make signoff`` shifted a pattern through all 12 chains of
this netlist and read every bit out as shifted in (Whole sign-off, section make signoff from a clean
clone).

For shift you set test_mode and scan_en to 1 and clock all six clock pins at 100 MHz. scan_en selects the
scan input of every scan flop and opens the engines' clock gates through their test enable, so every engine
shifts. test_mode makes the reset inputs act directly on their domains.

The shift mode's constraints assume the following:

* Every clock pin runs at 10 ns as a clock of its own, with the uncertainties of func mode. The clocks stay
  asynchronous to one another, which is safe because no chain crosses from one clock to another.
* scan_en and test_mode are held at 1. Their changes are not timed, so change them only while the clocks are
  stopped.
* Every port, scan_in and scan_out included, has 3.0 ns late and 0 early against its clock's mean arrival at
  the registers.
* The resets stand still while the clocks run. They are bounded to 600 ps from the pin, with no hold check.

A capture cycle, with scan_en at 0 and test_mode at 1, is timed by neither sign-off mode. Its register paths
are the functional ones, which func mode times at a far shorter period.

Power
-----

The third whole sign-off run measured the power of the workload (``+test=workload``) at TT in func mode, with
core_clk at 0.7407 ns, over a window of 17.0 us.

.. list-table:: Power of the workload at TT, third whole sign-off run
   :header-rows: 1

   * - Group
     - Power
   * - Clock network
     - 11.8 mW
   * - Registers
     - 31.2 mW
   * - Combinational cells
     - 16.2 mW
   * - Memories
     - 167.9 mW
   * - Total
     - 227.1 mW
   * - Leakage, within the total
     - 2.9 mW

The memories' figure is an estimate. It holds 133.7 mW from their abstract timing models' power tables and
34.2 mW of allowances (2.0 mW per template bank, 0.5 mW per elastic buffer and 0.2 mW for the mode table).
The activity comes from a simulation without cell delays, so glitch power is left out.

Static IR drop
~~~~~~~~~~~~~~

The same run solved the static drop of each rail at 0.70 V, with each supply held ideal on its 66 M7 pin
shapes and the memories at their allowances. The specification limits the drop to 3% per rail.

.. list-table:: Static IR drop, third whole sign-off run
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 7.77 mV (1.11%)
     - rebuffer3380 at (98.091, 114.21) um
   * - VSS
     - 9.39 mV (1.34%)
     - memory_clock_driver_5 at (97.578, 114.48) um

Both figures rest on abstract memories and are estimates. The two worst places lie 0.6 um apart near the north
edge, so a cell there can see both drops together, 17.2 mV or 2.45% of the supply.

Against a chip-level budget, assumed here as 5% static from bump to cell (35 mV at 0.70 V) for the VDD drop
and the VSS rise together, the block's own 17.2 mV takes 49% and leaves 17.8 mV for the bumps, your grid and
the vias down to the M7 straps. If you budget each rail alone at 5%, the block takes 22% of VDD's budget and
27% of VSS's.

Views
-----

``make views`` writes the views into ``build/spc/views/`` from the ECO stage's database, and ``make signoff``
runs it too. The abstract and both mode files come from a session with the SS libraries loaded, and each
timing model and SPEF file from a session of its own corner (Hand-off views of the final layout).

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Holds
     - Corner and mode
     - Leaves out
   * - ``spc.lef``
     - outline, 282 signal pins on M4 and M5, VDD and VSS on the M7 straps, obstructions on M1 to M7 and on
       the implant layers
     - none
     - antenna figures (the kit has no antenna rules), a cover obstruction
   * - ``spc_SS_func.lib``, ``spc_TT_func.lib``, ``spc_FF_func.lib``
     - timing model with setup and hold, early and late clock-to-output, pulse width, minimum period and
       clock tree arcs
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), func mode with scan_en and test_mode at 0
     - power, the input drivers of the constraints, exceptions with ``-through`` or ``-to``
   * - ``spc_SS_shift.lib``, ``spc_TT_shift.lib``, ``spc_FF_shift.lib``
     - the same, for scan shift
     - the same corners, shift mode with scan_en and test_mode at 1 and every clock at 10 ns
     - the same
   * - ``spc_SS.spef``, ``spc_TT.spef``, ``spc_FF.spef``
     - parasitics of 82,220 nets
     - one RC model for all three files
     - RC corners
   * - ``spc.v``
     - netlist of the final layout, with 4,306 tap cells and 291,068 fill cells
     - none
     - supply connections
   * - ``spc_func.sdc``, ``spc_shift.sdc``
     - each sign-off mode's constraints as read, with the mean arrivals as reference pins
     - reference pins chosen at SS
     - the layout's own mode
   * - ``spc.gds``
     - layout of the standard cells and wires, top cell ``spc``
     - none
     - the memories, which it names but does not define
   * - ``checks.txt``, ``models.txt``
     - the views checks' results: abstract against the layout, models against flat timing
     -
     -

Timing models
~~~~~~~~~~~~~

Use the func models while the chip runs its function, with scan_en and test_mode at 0, and the shift models
for scan shift, with both at 1 and every clock pin at 100 MHz. No model covers a capture cycle (scan_en at 0
with test_mode at 1), which the block's own sign-off does not time either (see Test). Each model holds one
corner: SS for setup, FF for hold, TT for typical figures.

Two parts of each model come from flat timing of the layout rather than from the model writer, and the file's
header says so. The pulse width of each clock pin is the flat requirement of its binding pin plus the duty-cycle
loss along its path, at each input slew. The high phase is taken with a falling slew of half the rising one
and the low phase with equal slews, so the model holds for any clock driver whose falling slew lies between
half its rising slew and all of it. The resets' arcs carry the 600 ps bound from the pin of the constraints,
and the chip must apply the same bound with ``set_max_delay 600 -ignore_clock_latency -from`` each reset pin.

``make views`` times a chip-level wrapper with the block flat and with each model, at SS, TT and FF in both
modes, under ``constraints/spc_chip.sdc``, which applies the block's port budgets as an integrator would: the
block's delays against the mean arrivals of section Clocks, a BUFx2 on every input, 4 fF on every output and
derates of 0.95 and 1.05 on every cell. Over 8,856 figures (each port's setup and hold slack, each
clock-to-output arc, each clock's pulse width) the models are within 1.6 ps of flat timing, none more than
0.4 ps optimistic, and no pulse width optimistic (Hand-off views of the final layout, section Models against
flat timing). You can start from ``constraints/spc_chip.sdc`` for your own constraints of the block's ports.

Three limits apply to every view:

* The memories (fakeregfile_128x64, fakeregfile_32x46 and fakeram_256x64) are abstract. They have one
  typical timing view, which stands in at every corner, no layout, and power figures that are estimates.
* The platform's extraction rules hold one RC model, so the three SPEF files carry the same parasitics, and a
  corner's name gives only its cells. The sign-off's corners check notes the same of its own extraction.
* The models' setup, hold, pulse width and reset arcs hold the block's own derates, and their clock-to-output
  arcs do not. Derate the model's cell delays by 0.95 early and 1.05 late, as you derate your own cells, and
  the clock-to-output arcs then agree with flat timing. A timer does not derate setup and hold arcs.

Release 1.2
-----------

Release 1.2 has release 1.1's ports, registers and ID (0x5350_0244): the adaptation hold, with the CONTROL
register at 0x020 and bit 12 of STATUS (Colesberg-SPC interface, section Registers). It also mends two faults of
the elastic buffers' crossings that release 1.1 has (Colesberg-SPC specification, sections Buffer entry and
Resets): ERRORS now reads 0 after a core reset until a new event, also when a lane clock has stopped or a lane
side leaves its reset after the core side, and a flush no longer lets a lane see a full buffer that it does not
have. Software cannot tell release 1.2 from release 1.1 by ID.

Release 1.2 is one functional ECO on the routed layout of release 1.0.1, so the block you place is the same. The
sign-off's frozen check holds the outline, every pin's shape, the pin order, the place of every cell that was
kept and the clock tree's cells and places against release 1.0.1's layout. The ECO added 568 cells and removed
69, in the four lane buffers at the west edge, the scheduler and the register column, and rerouted 1,123 nets
(Buffer crossing record).

Release 1.2's views have the same files and checks as release 1.0.1's. The abstract's pin sections are
identical to release 1.0.1's, and only its obstructions differ. The models agree with flat timing of
the ECO layout within 1.6 ps over the same 8,856 figures, and core_clk's pulse width at SS in func mode is
352.9 ps high and 354.9 ps low, as in release 1.0.1. The clock tree keeps its buffers and their places, and
its insertion at SS on extracted wires moves by 0.5 ps at most (clock corners: core_clk 231.3 to 274.2 ps, skew
42.9 ps; lanes 117.7 ps at most, skew 17.9 ps). The
Gray buses keep their worst bit at 123.9 ps, and their worst skew is 18.7 ps (18.6 ps in release 1.0.1).
The mean clock arrivals at the port registers (section Mean arrival at the port registers) move by 0.1 ps or
less but for lane_clk0, whose arrival is 81.0, 59.9 and 48.2 ps at SS, TT and FF, against 80.6, 59.6 and
48.0 ps. ``constraints/spc_chip.sdc`` keeps release 1.0.1's table for both releases, and release
1.2's models agree with flat timing under it (``make eco1-views``). The workload's power at TT is 227.2 mW
(227.1 mW), and the static drops are release 1.0.1's, 7.77 mV on VDD and 9.39 mV on VSS.

The ECO put each of its 29 new flops into the scan chain of its nearest flop on core_clk, so four chains change:

.. list-table:: Scan chains that differ in release 1.2
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - scan_out[N] gives
   * - 0
     - core_clk
     - 2,041
     - the inverted bit
   * - 1
     - core_clk
     - 2,019
     - the inverted bit
   * - 2
     - core_clk
     - 2,022
     - the bit as shifted in
   * - 4
     - core_clk
     - 2,019
     - the inverted bit

The other eight chains are as in the table of section Test. The final netlist holds 14,605 scan flops, and the
longest chain sets one load of 2,041 shift cycles, or 20.41 us at 100 MHz. The scan shift simulation of ``make
signoff`` traced these lengths and inversions on the ECO's netlist and shifted a pattern through every chain
(Buffer crossing record, section Own checks).

Six-engine derivative spc6
--------------------------

``spc6`` is release 1.2's block with six canceller engines (ENGINE_COUNT = 6), 24 template banks and 29
memories. It has the same function, ports, clocks, modes, resets, register map and port budgets as spc, and
ID reads 0x5350_0264 (Colesberg-SPC interface, section Six-engine derivative spc6). Everything else in these
notes holds for spc6 except what this section gives. Its views carry the name ``spc6`` in every file, macro,
cell and library, so that one chip library holds spc and spc6 side by side. ``make spc6-views`` writes them into
``build/spc6/views/`` from spc6's final layout (Hand-off views of the final layout, section The six-engine
derivative spc6). You receive spc6 as release 2.2: release 2.1's layout, with its spare cells for a later
metal-only ECO, and a functional ECO on it that mends the elastic buffers' crossings as release 1.2 does for
spc (sections Spare cells and What changed from release 2.1 below). The figures of this section come from
release 2.2's layout (DEF SHA-256 0b1bccccf2ce), from its whole sign-off run and the own checks on it in ``make
signoff`` at commit 51f4e91 (Buffer crossing record).

.. list-table:: Where spc6 differs from spc
   :header-rows: 1

   * - Item
     - spc (release 1.2)
     - spc6 (release 2.2)
   * - Engines, template banks, memories
     - 4, 16, 21
     - 6, 24, 29
   * - ID
     - 0x5350_0244
     - 0x5350_0264
   * - Outline
     - 234.36 x 117.18 um (27,462 um2)
     - 279.72 x 139.86 um (39,122 um2)
   * - Supply straps on M7
     - 22 VDD and 22 VSS
     - 26 VDD and 26 VSS
   * - core_clk pin load (TT model)
     - 10.1 to 10.7 fF (a CKINVDCx16)
     - 3.1 fF (a BUFx12f ahead of the CKINVDCx16 root)
   * - Scan flops, longest chain
     - 14,605, 2,041 flops
     - 20,991, 2,954 flops
   * - Spare cells
     - none
     - 1,176 in 84 groups (150.6 um2)
   * - Power of the workload at TT
     - 227.2 mW
     - 328.5 mW

Outline and pins
~~~~~~~~~~~~~~~~

The outline is 279.72 x 139.86 um (39,121.6 um2), class BLOCK, origin at the lower left corner, with the core
1.08 um inside it on each side. The pins keep spc's edges, layers, shapes and track grid (section Abstract), and
only their places differ. ``scripts/pin_table.py`` printed the table below from the final layout's DEF, and the
abstract check found every pin of the abstract at the layout's place to 1 nm.

.. list-table:: Signal pins of spc6 by edge (y for the west and east edges, x for the north and south edges)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Clock and reset (um)
   * - West, lane 0
     - M4
     - lane_data0[31:0], lane_clk0, lane_rst_n0
     - 110.412 to 132.492
     - lane_clk0 111.564, lane_rst_n0 110.412
   * - West, lane 1
     - M4
     - lane_data1[31:0], lane_clk1, lane_rst_n1
     - 76.044 to 104.268
     - lane_clk1 98.124, lane_rst_n1 104.268
   * - West, lane 2
     - M4
     - lane_data2[31:0], lane_clk2, lane_rst_n2
     - 41.676 to 69.900
     - lane_clk2 69.804, lane_rst_n2 69.900
   * - West, lane 3
     - M4
     - lane_data3[31:0], lane_clk3, lane_rst_n3
     - 7.404 to 35.436
     - lane_clk3 35.340, lane_rst_n3 35.436
   * - North, centre
     - M5
     - core_clk, core_rst_n
     - 134.892 to 143.628
     - core_clk 134.892, core_rst_n 143.628
   * - North, east third
     - M5
     - prdata, presetn, paddr[11:2], pwdata[13:0] and pwdata's other bits, penable, psel, pready, pwrite,
       pslverr, pclk
     - 186.540 to 258.348
     - pclk 199.692, presetn 186.540
   * - North, east corner
     - M5
     - paddr[1:0] (not read)
     - 277.356 to 277.452
     -
   * - East
     - M4
     - smp_data[31:0], smp_valid, smp_tag[1:0]
     - 80.268 to 93.804
     - smp_valid 80.844
   * - South, west corner
     - M5
     - scan_in[0] to scan_in[5], scan_in[10], scan_in[11]
     - 2.028 to 2.700
     -
   * - South, middle
     - M5
     - scan_out[11:0], test_mode, scan_en
     - 154.092 to 164.172
     - test_mode 160.620, scan_en 164.172
   * - South, east corner
     - M5
     - scan_in[6] to scan_in[9]
     - 276.204 to 276.492
     -

pwdata lies in two groups, 14 bits from 187.692 to 194.796 um among the other bus pins and 18 bits from
227.628 to 258.348 um. Take each bit's place from the abstract.

VDD and VSS are each 26 straps on M7, 0.544 um wide and the full height of the block, at a pitch of 10.8 um:
VSS centred at x = 2.080 + 10.8 k um and VDD at x = 3.168 + 10.8 k um (k = 0 to 25), 78 pin shapes a net.
Connect them as spc's (section Supply pins). The routing over the block, the abstract's obstructions and the
placement rules are spc's (sections Routing over the block and Placement and keep-outs). spc6's height,
139.86 um, is not a whole number of 48 nm tracks either, so place it at R0 or MY only.

Clocks at the pins
~~~~~~~~~~~~~~~~~~

The clocks, their periods and uncertainties and the port budgets are spc's. The mean arrivals at the port
registers, which the budgets count from, are spc6's own. Balance your registers that talk to spc6 against these
figures, not against spc's.

.. list-table:: spc6's mean clock arrival at the port registers in ps, whole sign-off run
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - core_clk
     - 247.7
     - 186.6
     - 152.3
   * - lane_clk0
     - 76.3
     - 56.9
     - 46.2
   * - lane_clk1
     - 84.1
     - 62.9
     - 51.0
   * - lane_clk2
     - 81.2
     - 60.2
     - 49.0
   * - lane_clk3
     - 100.3
     - 75.1
     - 60.9
   * - pclk
     - 80.6
     - 59.1
     - 47.3

.. list-table:: spc6's clock insertion and skew on extracted wires, in ps (``make spc6-clock-corners``)
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum insertion
     - Maximum insertion
     - Skew
   * - core_clk
     - SS
     - 260.6
     - 306.2
     - 45.6
   * - core_clk
     - TT
     - 196.5
     - 230.8
     - 34.3
   * - core_clk
     - FF
     - 159.7
     - 190.1
     - 30.4
   * - lane_clk0
     - SS
     - 86.6
     - 95.8
     - 9.3
   * - lane_clk1
     - SS
     - 94.9
     - 99.3
     - 4.4
   * - lane_clk2
     - SS
     - 92.1
     - 108.2
     - 16.2
   * - lane_clk3
     - SS
     - 111.7
     - 128.7
     - 17.0
   * - lane_clk3
     - TT
     - 82.7
     - 96.7
     - 14.0
   * - lane_clk3
     - FF
     - 66.2
     - 78.4
     - 12.1
   * - pclk
     - SS
     - 90.8
     - 92.2
     - 1.4
   * - pclk
     - FF
     - 52.3
     - 54.2
     - 1.9

The insertion delay at core_clk is about 30 ps longer than spc's, because the tree reaches 140 um from the
pin. The core_clk pin now meets a BUFx12f, which presents 3.0 fF at SS, and not the root inverter's 10 fF. The
buffer was added because the driver model's early and late slews into the inverter's capacitance range cost
the banks 11.5 ps of their high phase (Clock tree of spc6 in the Colesberg-SPC specification). Drive core_clk
as for spc, from a clock cell close to the pin.

The timing models carry the pulse width at core_clk referred to the pin. At zero slew the SS func model asks
for 354.9 ps high and 360.5 ps low, together 715.4 ps of the 740.7 ps period, so your clock may
lose up to 25.3 ps of duty cycle at the pin, against 32.9 ps on spc. The high phase is bound by a template
bank's clock pin and the low phase by the mode table's memory. The 48 bank pins keep at least 344.4 ps of
either phase at SS on the final layout, 11.4 ps above the 333 ps they need (``make spc6-clock-tree``).

Port timing and loads
~~~~~~~~~~~~~~~~~~~~~

The port delays of the constraints are spc's (section Port timing), counted from spc6's mean arrivals. The
models' clock-to-output arcs run from 145.1 to 437.0 ps at SS and from 81.3 to 252.2 ps at FF over the 81
outputs, at 4 fF and zero clock slew. Other inputs load as on spc. ``constraints/spc6_chip.sdc`` applies spc's
chip-level budgets with spc6's mean arrivals, and the models agree with flat timing under it (see Views of
spc6). To time the chip flat with ``spc6.v``, carry the block's exceptions as section Using the constraints and
the mode files says, with the 333 ps pulse width at spc6's 57 memory clock pins in place of spc's 41.

Power and IR drop
~~~~~~~~~~~~~~~~~

The whole sign-off run measured the workload's power at TT in func mode and solved the static drop of each
rail at 0.70 V with each supply held ideal on its 78 M7 pin shapes, as for spc. All of it rests on abstract
memories and is an estimate.

.. list-table:: Power and static IR drop of spc6, whole sign-off run
   :header-rows: 1

   * - Figure
     - spc6
   * - Workload power at TT, func mode
     - 328.5 mW
   * - Clock network
     - 17.6 mW
   * - Registers
     - 45.7 mW
   * - Combinational cells
     - 25.2 mW
   * - Memories, from their abstract models and the allowances (2.0 mW per bank)
     - 240.0 mW
   * - Leakage, within the total
     - 4.0 mW
   * - Static drop, VDD
     - 6.69 mV (0.96%) at gen_engine[4].u_engine.gen_bank[0].u_bank.u_macro, (170.9, 122.1) um
   * - Static drop, VSS
     - 8.87 mV (1.27%) at clkbuf_6_5__f_core_clk, (104.8, 116.6) um

The specification's limit is 3% per rail. Against a chip budget of 5% static from bump to cell, shared by the
VDD drop and the VSS rise, spc6's own drop takes 15.6 mV, or 44% of it.

Scan
~~~~

spc6 has 12 chains of 20,991 scan flops in all, on the same clocks and ports as spc's. The 22 flops with an
asynchronous clear stay outside them, and so do the 168 spare flops while their clock is tied (section Spare
cells). Release 2.2's ECO put each of its 24 new flops into the chain of its nearest flop on core_clk: 23 into
chain 0 and one into chain 2. The scan shift simulation shifted a pattern through every chain of the final
netlist and read every bit as the table says (``make spc6-scan-shift``).

.. list-table:: Scan chains of spc6's final netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - scan_out[N] gives
   * - 0
     - core_clk
     - 2,954
     - the bit as shifted in
   * - 1, 4, 5
     - core_clk
     - 2,931 each
     - the inverted bit
   * - 2, 3, 6
     - core_clk
     - 2,932 each
     - the bit as shifted in
   * - 7 to 10
     - lane_clk0 to lane_clk3
     - 91 each
     - the inverted bit
   * - 11
     - pclk
     - 84
     - the bit as shifted in

The longest chain sets one load of 2,954 shift cycles, or 29.54 us at 100 MHz.

Spare cells
~~~~~~~~~~~

Release 2.1 places 84 groups of spare cells in spc6's rows, 1,176 cells and 150.6 um2 in all, so that a late
change of function can be made in the metal layers alone (Colesberg-SPC specification, section Spare cells).
Each group holds the 14 LVT cells below, 1.79 um2, as two short rows around its centre, with the flops and ties
on one row and the gates on the row above.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - KIND in the name
     - In a group
   * - NAND2x1, NOR2x1
     - nand2, nor2
     - 2 each
   * - INVx1
     - inv
     - 2
   * - AOI22x1, OAI21x1
     - aoi22, oai21
     - 1 each
   * - XOR2x1
     - xor2
     - 1
   * - BUFx4
     - buf
     - 1
   * - SDFHx1, the scan flop of the chains
     - sdfh
     - 2
   * - TIEHIx1, TIELOx1
     - tiehi, tielo
     - 1 each

The groups lie on a 20 um grid over the core. Every region where a late change is likely (each lane receiver,
the scheduler, each engine slice, the summing stage and the register block) holds at least two, and no point of
a row outside the memories and their halos lies more than 25 um from a group (19.78 um at worst).

A spare is named ``spare_GG_KIND_N``, with GG its group (00 to 83) and N its count within the group from 0, for
example ``spare_05_nand2_1``. Every input of a group's cells, the flops' D, SI, SE and CLK included, is tied low
through the group's own TIELO on net ``spare_GG_lo``, and every output is left open. The TIEHI drives net
``spare_GG_hi``, which has no load, for an ECO that needs a high level. The spares and their tie nets are
dont_touch and the spares are placed FIRM, so no repair or legalization of the block's flow removes, resizes or
moves them. The views carry them like any other cell: ``spc6.v`` holds the spares and their 168 tie nets, the
SPEF files their parasitics and ``spc6.gds`` their cells. They add no pin.

A later metal-only ECO takes a spare into use without moving a cell. For each spare it uses, the ECO:

* removes the spare's inputs from ``spare_GG_lo`` in metal,
* wires its inputs and its output to the logic,
* for a flop, stitches it into the nearest scan chain of its clock, with SI from the chain and SE on scan_en,
  and connects its CLK to the nearest leaf of that clock that drives registers (a leaf that clocks a memory is
  passed over).

Once its CLK is on a clock net, the floorplan check and the scan chain script count a used flop as a scan
flop, so it must be on a chain. Its only output is QN, so the chain grows by one flop and one inversion. The
ECO's release then gives the changed chains' lengths and scan_out polarities, as section Release 1.2 does for
spc.

Take the group nearest the change from the table below, which ``make spc6-spare-table`` writes from the final
layout's DEF.

.. Generated by scripts/spare_table.py from build/spc6/eco1/eco1.def (sha256 0b1bccccf2ce).

.. table:: Spare cell groups of spc6 and their centres. Each group holds 14 cells: 1 AOI22x1_ASAP7_75t_L, 1 BUFx4_ASAP7_75t_L, 2 INVx1_ASAP7_75t_L, 2 NAND2x1_ASAP7_75t_L, 2 NOR2x1_ASAP7_75t_L, 1 OAI21x1_ASAP7_75t_L, 2 SDFHx1_ASAP7_75t_L, 1 TIEHIx1_ASAP7_75t_L, 1 TIELOx1_ASAP7_75t_L, 1 XOR2x1_ASAP7_75t_L.

   =====  ======  ======  =====  ===========  ============
   Group  x (um)  y (um)  Cells  Low tie net  High tie net
   =====  ======  ======  =====  ===========  ============
   00     11.10   11.07   14     spare_00_lo  spare_00_hi
   01     71.12   11.21   14     spare_01_lo  spare_01_hi
   02     111.11  11.07   14     spare_02_lo  spare_02_hi
   03     151.06  11.07   14     spare_03_lo  spare_03_hi
   04     190.89  11.21   14     spare_04_lo  spare_04_hi
   05     251.07  11.07   14     spare_05_lo  spare_05_hi
   06     269.87  11.07   14     spare_06_lo  spare_06_hi
   07     11.10   31.05   14     spare_07_lo  spare_07_hi
   08     34.64   31.46   14     spare_08_lo  spare_08_hi
   09     47.01   31.46   14     spare_09_lo  spare_09_hi
   10     71.25   31.05   14     spare_10_lo  spare_10_hi
   11     111.29  30.91   14     spare_11_lo  spare_11_hi
   12     151.39  31.19   14     spare_12_lo  spare_12_hi
   13     191.13  31.19   14     spare_13_lo  spare_13_hi
   14     214.68  31.45   14     spare_14_lo  spare_14_hi
   15     226.91  31.59   14     spare_15_lo  spare_15_hi
   16     250.96  31.32   14     spare_16_lo  spare_16_hi
   17     270.05  31.19   14     spare_17_lo  spare_17_hi
   18     11.18   50.89   14     spare_18_lo  spare_18_hi
   19     31.08   51.30   14     spare_19_lo  spare_19_hi
   20     51.14   51.03   14     spare_20_lo  spare_20_hi
   21     71.25   51.30   14     spare_21_lo  spare_21_hi
   22     91.37   51.17   14     spare_22_lo  spare_22_hi
   23     111.35  51.16   14     spare_23_lo  spare_23_hi
   24     131.11  51.03   14     spare_24_lo  spare_24_hi
   25     151.23  51.17   14     spare_25_lo  spare_25_hi
   26     170.99  51.17   14     spare_26_lo  spare_26_hi
   27     191.21  51.17   14     spare_27_lo  spare_27_hi
   28     211.22  50.90   14     spare_28_lo  spare_28_hi
   29     231.23  51.17   14     spare_29_lo  spare_29_hi
   30     250.99  51.17   14     spare_30_lo  spare_30_hi
   31     269.87  51.03   14     spare_31_lo  spare_31_hi
   32     11.10   71.28   14     spare_32_lo  spare_32_hi
   33     31.02   71.01   14     spare_33_lo  spare_33_hi
   34     51.14   71.01   14     spare_34_lo  spare_34_hi
   35     71.33   71.28   14     spare_35_lo  spare_35_hi
   36     91.39   71.28   14     spare_36_lo  spare_36_hi
   37     110.73  71.41   14     spare_37_lo  spare_37_hi
   38     131.14  71.28   14     spare_38_lo  spare_38_hi
   39     151.28  71.14   14     spare_39_lo  spare_39_hi
   40     170.99  71.28   14     spare_40_lo  spare_40_hi
   41     191.08  71.01   14     spare_41_lo  spare_41_hi
   42     211.09  71.01   14     spare_42_lo  spare_42_hi
   43     231.15  71.01   14     spare_43_lo  spare_43_hi
   44     250.91  71.41   14     spare_44_lo  spare_44_hi
   45     269.57  70.74   14     spare_45_lo  spare_45_hi
   46     11.61   91.12   14     spare_46_lo  spare_46_hi
   47     31.05   91.26   14     spare_47_lo  spare_47_hi
   48     51.08   91.26   14     spare_48_lo  spare_48_hi
   49     71.17   91.12   14     spare_49_lo  spare_49_hi
   50     91.07   90.99   14     spare_50_lo  spare_50_hi
   51     111.02  91.12   14     spare_51_lo  spare_51_hi
   52     131.25  91.26   14     spare_52_lo  spare_52_hi
   53     151.09  91.26   14     spare_53_lo  spare_53_hi
   54     171.05  91.26   14     spare_54_lo  spare_54_hi
   55     190.81  91.53   14     spare_55_lo  spare_55_hi
   56     211.14  90.99   14     spare_56_lo  spare_56_hi
   57     231.09  91.12   14     spare_57_lo  spare_57_hi
   58     251.07  91.26   14     spare_58_lo  spare_58_hi
   59     269.97  90.99   14     spare_59_lo  spare_59_hi
   60     10.88   111.24  14     spare_60_lo  spare_60_hi
   61     34.59   111.24  14     spare_61_lo  spare_61_hi
   62     71.17   111.24  14     spare_62_lo  spare_62_hi
   63     111.11  110.84  14     spare_63_lo  spare_63_hi
   64     151.15  111.51  14     spare_64_lo  spare_64_hi
   65     191.11  110.84  14     spare_65_lo  spare_65_hi
   66     214.68  111.10  14     spare_66_lo  spare_66_hi
   67     269.76  111.38  14     spare_67_lo  spare_67_hi
   68     11.10   129.87  14     spare_68_lo  spare_68_hi
   69     70.88   130.00  14     spare_69_lo  spare_69_hi
   70     111.11  129.87  14     spare_70_lo  spare_70_hi
   71     151.12  129.74  14     spare_71_lo  spare_71_hi
   72     191.05  130.14  14     spare_72_lo  spare_72_hi
   73     269.87  129.87  14     spare_73_lo  spare_73_hi
   74     10.66   115.97  14     spare_74_lo  spare_74_hi
   75     10.93   121.37  14     spare_75_lo  spare_75_hi
   76     11.02   83.56   14     spare_76_lo  spare_76_hi
   77     10.99   90.99   14     spare_77_lo  spare_77_hi
   78     10.69   56.16   14     spare_78_lo  spare_78_hi
   79     6.72    70.20   14     spare_79_lo  spare_79_hi
   80     226.91  123.93  14     spare_80_lo  spare_80_hi
   81     40.96   2.43    14     spare_81_lo  spare_81_hi
   82     220.94  2.43    14     spare_82_lo  spare_82_hi
   83     43.93   137.43  14     spare_83_lo  spare_83_hi
   =====  ======  ======  =====  ===========  ============

Views of spc6
~~~~~~~~~~~~~

The views are spc's set with the name spc6: ``spc6.lef``, ``spc6_SS_func.lib`` to ``spc6_FF_shift.lib``,
``spc6_SS.spef`` to ``spc6_FF.spef`` (parasitics of 120,030 nets), ``spc6.v``, ``spc6_func.sdc``,
``spc6_shift.sdc`` and ``spc6.gds``, with what each leaves out as in section Views. The abstract check found all
284 pins, supplies included, at the layout's layers, shapes and places to 1 nm, and every routed shape on M1
to M7 and V1 to V6 inside the abstract's obstructions and pins. Over 8,856 figures in func and shift at SS, TT
and FF the models agree with flat timing within 2.1 ps, and none of the judged figures is more than
1.1 ps optimistic. No pulse width is optimistic.

Results handed over with the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Gray bus check ran on release 2.2's layout, and the two latency checks simulate release 2.2's RTL (Buffer
crossing record, section Own checks).

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - spc6
   * - Gray pointer buses, delay per bit (``make spc6-gray-buses``)
     - at most 600 ps
     - 129.7 ps worst (write3)
   * - Gray pointer buses, skew per bus
     - at most 100 ps
     - 20.6 ps worst (read3)
   * - Pin-to-output latency over 10 resets and re-locks (``make spc6-bench-latency``)
     - repeats to one core cycle
     - spread 0.741 ns
   * - Buffer read to output, read to write-back, correction (``make spc6-latency``)
     - 8, 12 and 14 cycles at most
     - 7, 11 and 14 cycles at every lane and bank

What changed from release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 mends the elastic buffers' crossings (Colesberg-SPC specification, sections Buffer entry and
Resets) by a functional ECO on release 2.1's routed layout. ERRORS reads 0 after a core reset until a new
event, also after a stopped lane clock or a short core reset, and a flush no longer lets a lane see a full
buffer that it does not have. The ports, registers, ID, clocks, modes and port budgets are unchanged, so
software cannot tell release 2.2 from release 2.1 by ID. The sign-off's frozen check holds the outline, every
pin, the order of the pins, the place of every kept cell and the clock tree against release 2.1's layout; the
ECO added 503 cells (24 flops) and removed 43 in the four lane buffers and the scheduler, rerouted 779 nets, and
kept all 1,176 spare cells in place and unused. Every view was rebuilt from release 2.2's layout, and the
figures below changed with it.

.. list-table:: Figures of this section that changed with the ECO
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Utilization at the end, floorplan check
     - 65.3%
     - 65.5%
   * - Mean arrival at the port registers, core_clk at SS, TT and FF
     - 247.6, 186.5 and 152.2 ps
     - 247.7, 186.6 and 152.3 ps
   * - Mean arrival at the port registers, lane_clk1 at FF
     - 50.9 ps
     - 51.0 ps
   * - Scan flops, chain 0, chain 2, longest load
     - 20,967; 2,931 and 2,931 flops, both giving the inverted bit; 2,932 cycles
     - 20,991; 2,954 and 2,932 flops, both giving the bit as shifted in; 2,954 cycles
   * - Workload power at TT, func mode
     - 328.4 mW
     - 328.5 mW
   * - Nets in the SPEF files
     - 119,570
     - 120,030
   * - Gray pointer buses, worst bit and worst skew
     - 129.0 ps (write3), 21.9 ps (read3)
     - 129.7 ps (write3), 20.6 ps (read3)

The worst template bank clock pin keeps 344.4 ps of its phase at SS, 11.4 ps above 333 ps, and the engine
clock gates keep 355.1 ps at the worst gate and lose 13.4 ps at most after it (bounds 347 and 14 ps), as on
release 2.1's layout (clock tree check on both layouts). The static drop and
the pulse widths that the models ask for at core_clk are release 2.1's, and the latencies in cycles and the
latency spread are unchanged. Release 2.1's layout is still built, in ``build/spc6``, as the ECO's start, and
release 2.0's layout rebuilds at commit f567aee with ``make spc6-release-2.0``.
