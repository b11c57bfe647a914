Floorplan and placement of spc6
===============================

spc6 has a floorplan script of its own (``flow/spc6/floorplan.tcl``) with the derivative's settings in
``flow/spc6/settings``. It finds the 29 memories by query on their instance names, and fails unless it finds
four lane buffers, six engines of four banks and the mode table. It then places them from the data flow, with
the lane buffers in the west column, one slice per engine, two banks against the north edge and two against the
south edge, and the mode table at the west side of the east column. Pins, taps, grid and scan flops follow as for
spc (``flow/pins.tcl``, ``flow/grid.tcl``). Placement, the clock tree and routing are the release's stage
scripts with the derivative's settings, which are the release's. The figures below come from ``make spc6-place``
at commit 1518511, with 6 threads.

Outline
-------

The first floorplan sized the outline from the synthesized netlist, with release 1.0's growth of 1.15 from
synthesis to placement and 63% utilization at 2:1. Placement then measured the growth at six engines:

==========================================  ==============
Figure                                      spc6
==========================================  ==============
Standard cells at the floorplan (LEF area)  14,098.1 um2
Cells after placement, taps excluded        104,378, 16,030.0 um2
Taps                                        6,081, 177.3 um2
Growth, taps included                       1.150
Memories                                    7,852.3 um2
Core                                        277.56 x 137.70 um
Die                                         279.72 x 139.86 um, 39,121.6 um2
Utilization after placement                 63.0%
==========================================  ==============

The growth came out at 1.150, as assumed, so the first outline stands. It lies in the die area goal of 37,510
to 40,630 um2. Once the first full pass had routed (``runs/spc6-signoff.rst``), the outline was frozen in
``flow/spc6/settings/floorplan.tcl`` as core 277.56 x 137.70 um. The frozen setting builds the same floorplan
database byte for byte (SHA-256 f3552fecd7e0).

The six slices are 35.99 um wide, from x = 22.68 to 238.64 um, and leave a 19.27 um channel between each
slice's two bank columns. The floorplan check (``make spc6-check-floorplan``) passed every item: outline ratio
2.000, utilization 63.0% with 110,459 cells and taps, 29 memories for 6 engines, every memory legal and on its
pin grid, the banks of each engine against the north and south edges in west-east order with their pins facing
the channel, each lane buffer in its quarter, no cell inside a memory's halo, every pin on its side, lane pins
in their quarters, supplies connected, scan flops only.

.. image:: spc6-placed.png

Placement
---------

Placement met the core clock at SS with the placement estimate of the wires. The plan expected the long paths to
be the seven-term sum, the residual to the westmost slice and the engine outputs to the east column. None of them
is among the worst: each already has a cycle of its own, and placement put the summing stage in front of the
east pins. The worst endpoints are inside the engines, in the phase detector's sum of products.

=========================================================================================  ========
Worst setup paths at placement, SS (``build/spc6/place/setup.txt``)                        Slack
=========================================================================================  ========
gen_engine[4].u_engine.u_pll.slice_q[0][10] to gen_engine[4].u_engine.u_pll.detector[21]   25.1 ps
gen_engine[4].u_engine.u_pll.slice_q[0][6] to gen_engine[4].u_engine.u_pll.detector[35]    28.4 ps
gen_engine[1].u_engine.slope_q[7][2] to gen_engine[1].u_engine.u_pll.slice_q[0][22]        29.4 ps
gen_engine[0].u_engine.odd_bin[1] to gen_engine[0].u_engine.u_interpolator.slice_q[0][19]  32.9 ps
=========================================================================================  ========

The worst hold slack at placement was 10.6 ps, before the clock tree. No stage was added for six engines,
so the loop keeps release 1.1's cycles (``runs/spc6-latency.rst``).
