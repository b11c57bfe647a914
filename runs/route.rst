Routing
=======

The layout is routed on M2 to M7 in three stages: global route with repair on its wires (``flow/global_route.tcl``),
detailed route with fillers and checks (``flow/route.tcl``) and an ECO on extracted wires (``flow/eco.tcl``).
Global routing closes with no overflow. Its tightest place is at 118% of what detailed routing can fill, and 0.4%
of the die is above 100%. Setup slack on the global routes is +17.9 ps at SS and hold slack +6.2 ps at FF, after
1,172 more hold buffers.

Detailed routing has not closed yet. Every run that failed did so at the memory pins, which all lie on one edge
in M4 at a pitch of 48 nm:

.. code-block:: text

   [ERROR DRT-0073] No access point for gen_engine\[0\].u_engine.gen_bank\[0\].u_bank.u_macro/rdata_out[0]
   Violations left: 946 Metal Spacing on M4, 296 Short on M4, 286 Lef58EolKeepOut on M4, ...
     31 at ( 73.61 11.52 ) - ( 73.77 13.10 ): pins or wires hemmed in by obstructions or supply wires
   Violations left: 10 Lef58EolKeepOut on M5, 2 Cut Spacing on V4, 2 Metal Spacing on M4, 2 Short on M5, ...
     6 at ( 31.06 88.01 ) - ( 31.08 88.08 ): more nets than tracks

The floorplan placed the memories at exact places that were off the M4 tracks, so no pin had an access point.
Snapped by the placer, the pins were on track, but six banks kept 1,945 markers at their pin edges, and the north
banks stood 12 nm outside the core. Those six banks had pin edges 2 to 8 nm from an M5 track. The floorplan now
puts every pin edge at a chosen phase of the 48 nm pitch (21 nm for west edges, 8 nm for east ones) and keeps the
banks inside the core. That left 24 markers, all at engine 0's west banks and its bank 1. A phase of 32 nm for
east edges cleared engine 0 but gave 894 markers at engine 1, so the phase alone does not decide it. The router's
mending step takes the count to 22.

==================  ======  ============================================
Memory placement    Markers  Where
==================  ======  ============================================
exact, off track    --       no access to 2,348 pins
snapped by placer   1,945    pin edges of 6 banks (x 57, 74, 185 um)
phase 21 / 8 nm     24       engine 0 west banks (x 31.06 um), x 57.0 um
phase 21 / 32 nm    894      engine 1 west banks (x 73.7 um)
phase 21 / 8 nm,    22       engine 0 west banks, x 57.0 um
mending step
==================  ======  ============================================

Two of the markers are shorts on M5, and the flow's extraction refuses the layout while they stand (RCX-0577), so
neither the routed timing, the ECO stage nor the GDS has been reached, and the whole sign-off run has not been
made. The clock tree check on the tree stage's database of this floorplan passes insertion and skew (311.0 ps and
43.6 ps on core_clk) but leaves one bank's high phase at 329.8 ps, 3.2 ps short.

Both faults are open. The markers sit where the lane logic and the engine 0 banks share the west channel, which
the next run should look at in the congestion map and the picture before any further move of the memories.
