Routing
=======

The layout is routed on M2 to M7 in three stages: global route with repair on its wires (``flow/global_route.tcl``),
detailed route with fillers and checks (``flow/route.tcl``) and an ECO on extracted wires (``flow/eco.tcl``).
Sign-off reads the ECO stage's layout, and ``make route-gate`` judges that layout's checks against
``signoff/pending``.

Each routed stage saves its database, DEF and netlist before extraction and then writes ``checks.txt``: unrouted
nets, router markers by rule and layer, shorts, and the worst slack at SS and FF on extracted wires. Extraction
refuses a layout with shorts (RCX-0577). The stage then still finishes, and its checks say that slack was not
measured, which the gate fails unless ``signoff/pending`` has the row ``spc:route:slack``.

Memory pin edges
----------------

Every memory has its signal pins on one edge, as 24 nm squares on M4 at a pitch of 144 nm. The router reaches a
pin either along its M4 track or by a via up to the M5 track that runs over the pin edge, and the second way
fills that one track at once. Which way it takes depends on where the pin edge lies against the vertical
tracks: the 48 nm tracks of M5 and the 36 nm tracks of M1 to M3, which line up every 144 nm.

The first floorplans placed the memories at exact places off the M4 tracks (no pin access at all), then let the
placer snap them (1,945 markers at six banks), then put each pin edge at a chosen phase of the 48 nm pitch. That
left 22 markers, 2 of them M5 shorts, all at engine 0's west banks (x 31.06 um) and at its bank 1 (x 57.0 um):

.. code-block:: text

   Violations left: 10 Lef58EolKeepOut on M5, 2 Cut Spacing on V4, 2 Lef58SpacingEndOfLine on M5,
     2 Metal Spacing on M4, 2 Metal Spacing on M5, 2 Short on M5, 1 Cut Spacing on V5, ...
     6 at ( 31.06 88.01 ) - ( 31.08 88.08 ): more nets than tracks
   [ERROR RCX-0577] 4 faults of the layout; no parasitics are kept.

Global routing showed nothing there (no overflow, tightest place 118% at x 185 um), and neither did the cell
density beside the pin edges (43% in engine 0's strips, 25 to 51% elsewhere), the tie cells of the 64 wmask pins
(1.4 to 1.5 um from their pins at every bank) or the wiring over the banks. The core's M5 straps stood 2.7 um
and 1.3 um from engine 0's pin edges with a via stack at every rail, and 3.2 um or more (or inside the halo,
without stacks) at the other banks. A run with the straps shifted by 0.576 um, so that no stack lay within
3.2 um of any pin edge, left 24 markers at the same places, so the straps were not the cause.

The routed wires were. At engine 0's edges 229 nets had a via on the M5 track over the pin edge, against 19 to
35 at each other edge: the wmask ties, for example, left the pin on M4 and dropped to M3 64 nm out at engine 1,
but went up to M6 and back at engine 0. Engine 0's pin edges lay at another phase of the 36 nm tracks (23 and
24 nm, against 35 and 0 nm at engines 1 to 3), so that the nearest M3 track was too close to the memory to take
a via. The floorplan now places every pin edge on the 144 nm common pitch, at the phase that the twelve clean
banks had: 8 nm for a pin edge on the memory's east side, 117 nm for one on its west side. Engine 0's bank 0
moved 48 nm east and its bank 1 96 nm west.

=====================================  =======  ======================================================
Memory placement                       Markers  Where
=====================================  =======  ======================================================
exact, off the M4 tracks               --       no access to 2,348 pins (DRT-0073)
snapped by the placer                  1,945    pin edges of 6 banks (x 57, 74, 185 um)
48 nm phase, 21 / 8 nm                 22       engine 0's west banks (x 31.06 um) and x 57.0 um
same, core M5 straps moved 0.576 um    24       the same places
144 nm phase, 117 / 8 nm               0        --
=====================================  =======  ======================================================

Results
-------

With the pin edges on the 144 nm pitch, detailed routing ends with no marker and no short, and extraction runs.
Hold on the extracted wires is short before the ECO, which repairs it with a 2 ps margin. The figures below are
from the run that also carries the fixes found by the first whole sign-off run (see ``signoff-full.rst``):

===============================  ============  ==========  ==========
Figure                           Global route  Routed      ECO
===============================  ============  ==========  ==========
router markers                   --            0           0
setup slack at SS                +20.0 ps      +60.8 ps    +21.3 ps
hold slack at SS                 +21.0 ps      -26.1 ps    +20.1 ps
hold slack at FF                 +5.3 ps       -22.5 ps    +5.5 ps
cells, taps included, no fill    --            81,228      81,023
===============================  ============  ==========  ==========

Global routing ends with no overflow. Its tightest place is at 121% of what detailed routing can fill (x 185 um,
y 20 um), and 0.5% of the die is above 100%. The stages from the floorplan to the ECO take about 3 minutes on
8 threads.

.. image:: routed.png
