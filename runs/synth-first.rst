First synthesis of the RTL
==========================

The RTL at 8c2b3e0 was synthesized with ``ENGINE_COUNT`` at 6 and 5, at the slow corner with LVT and SLVT
cells, registers kept as written and the constraints of the func mode. Both runs meet the 740.7 ps core clock
by the layout estimate of synthesis, with 3 ps and 2 ps to spare. With ideal clocks and wires by fan-out alone
the worst path misses by 239 ps, which placement has to recover.

=============  ========  ==========  =================  =========
ENGINE_COUNT   Cells     Registers   Area (um2)         SLVT share
=============  ========  ==========  =================  =========
6              97,975    20,953      21,628.6           3.4%
5              82,912    17,760      18,367.8
=============  ========  ==========  =================  =========

The area includes 7,622 um2 of memories. Each engine adds 15,063 cells, and the rest of the level holds
7,597, so the count is 7,597 + 15,063 x ``ENGINE_COUNT`` before layout.

Two cell kinds make up a third of the count. DFFHQN has only an inverted output, and the registers keep the
RTL's polarity, so 21,551 INVx1 cells restore it. Registers with an enable take an AO32 as their hold
multiplexer (13,950 cells), since no flop of the library has an enable pin.

Placement adds port buffers and repair buffers, and the clock tree stage adds hold buffers at the memory inputs
and on scan paths, which the plan puts at 10 to 15% from synthesis. Scan swaps cells one for one and adds none.
The placed count at 6 engines is therefore well above the 85,000 of the plan. Hold buffers are not yet
counted, since the flow ends at placement.
