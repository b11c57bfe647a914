Spare cells of spc6 (release 2.1)
=================================

Release 2.1 puts 84 groups of spare cells into spc6's layout at the clock tree stage (specification, section
Spare cells), so that a late change of function can be made in metal alone. Everything else is release 2.0's:
the RTL, the synthesized netlist, the floorplan, placement, the settings of every stage and the sign-off
configuration. ``make spc6-gds`` builds the layout in ``build/spc6`` with ``SPARE_CELLS=1`` in every stage's
stamp, and ``make spc6-release-2.0`` builds release 2.0's in ``build/spc6-2.0`` with ``SPARE_CELLS=0``.

The layout of this record was built at commit f0b4013 (DEF SHA-256 44b4ea86b2cc). Release 2.0's layout was
rebuilt from the same commit in its own folder and matched its hash:

.. code-block:: text

   make spc6-release-2.0
   sha256sum --strict -c flow/spc6/release-2.0.sha256
   build/spc6-2.0/eco/eco.def: OK

.. image:: spc6-routed.png
   :alt: Routed spc6 release 2.1: lane buffers on the west edge, six slices of four banks against the north and
         south edges, mode table in the north-east corner, the 84 spare groups marked in red

``make spc6-picture`` drew the routed layout and marked each 5 um tile that holds a spare in red
(``scripts/mark_picture.py``). The committed picture is that file scaled to 1,400 pixels and 64 colours by
ImageMagick's ``convert``.

The spare stage
---------------

The tree stage's log gives the row area, the grid and the groups added for the regions and the distance bound:

.. code-block:: text

   Spare cells: 28789 um2 of row area outside the memories and halos, 74 groups on a 20.0 um grid
   Spare cells: region lane0, box 4.8 110.7 11.4 126.4 um, 2 groups (2 added)
   Spare cells: region lane1, box 2.0 76.1 10.9 98.3 um, 2 groups (2 added)
   Spare cells: region lane2, box 2.4 41.9 11.1 84.2 um, 2 groups (2 added)
   Spare cells: region registers, box 179.7 113.7 256.7 133.9 um, 2 groups (1 added)
   Spare cells: 3 groups added where a row point lay over 22 um from every group, 28873 points
   Spare cells: 84 groups of 14 cells, 1176 cells, inputs tied and dont_touch

The other regions held enough groups from the grid: lane 3 3, the scheduler 3, engine slices 0 and 5 3 each,
engine slices 1 to 4 7 each, the summing stage 8. Each later stage counted the spares against the tree stage's
list when it saved, and none changed:

.. code-block:: text

   build/spc6/grt/grt.log:Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch
   build/spc6/route/route.log:Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch
   build/spc6/eco/eco.log:Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch

The first build of the stage had no distance pass and placed 78 groups. The floorplan check's distance item
failed on its final layout, with 192 row points over 25 um from every group (31.04 um at worst, at 221.1 1.1
um). They lay at the south ends of engine 0's and engine 5's channels and at the north end of engine 0's,
where the 20 um tiles are mostly memory and get no group, while the groups moved off the halos landed near
31 and 111 um. The stage now adds a group at the farthest row point until no point lies more than 22 um from
a group, keeping 3 um for legalization. That added 3 groups, and the worst point is now 19.78 um from a group.
The same build showed that lane 0, lane 1 and the register block held exactly two groups at their boxes' edges,
so a group now counts in a region only 2 um inside its box.

Stages
------

=========  ========  ==============  ===========  ===========  ===========================================
Stage      Time      Setup SS (ps)   Hold SS      Hold FF      Note
=========  ========  ==============  ===========  ===========  ===========================================
place      38 s      -               -            -            63.0% utilization, as release 2.0
cts        58 s      +20.8 (+14.3)   +16.6        +5.1         the spares go in before the stage's repair
grt        32 s      +16.9 (+33.8)   +21.1        +5.2         global routes
route      54 s      +55.0 (+67.4)   -27.1        -24.1        extracted wires; 0 unrouted, 0 markers
eco        59 s      +13.6 (+33.9)   +20.3        +5.0         extracted wires; 0 unrouted, 0 markers, 0 shorts
=========  ========  ==============  ===========  ===========  ===========================================

Release 2.0's figures from the rebuild in ``build/spc6-2.0`` are in parentheses. The stage times are from the
build beside other work. The flow's own timing of the ECO stage gives 20 ps less setup slack than release 2.0's,
while hold is the same.

Checks of the spares
--------------------

The floorplan check (``make spc6-check-floorplan``) reads the placed database, as before, and then the final
one with its spare items:

.. code-block:: text

   pass  utilization: 65.3% (63 +-3), 119699 cells
   pass  spare_count: 84 groups, at least 72 for 28789 um2 of row area outside the memories and halos (one per 400 um2)
   pass  spare_mix: 0 groups or spares off the 14-cell mix
   pass  spare_inputs: 0 of 2352 spare inputs off their group's TIELO net
   pass  spare_outputs: 0 of 1092 spare outputs loaded or off their net
   pass  spare_flops: 0 of 168 spare flops in a chain or tree (D, SI, SE and CLK tied low, QN unloaded)
   pass  spare_keepout: 0 spares within 1.08 x 1.08 um of a memory
   pass  spare_region/lane1: 2 groups in 2.0 76.1 11.3 98.3 um (at least 2)
   pass  spare_region/registers: 2 groups in 179.7 113.7 256.7 133.9 um (at least 2)
   pass  spare_distance: 19.78 um from a row point to its nearest group at most (25 um), at 213.1 138.1 um, 28873 points
   pass  spare_fixed: 0 of 1176 spares not dont_touch or not FIRM
   pass  scan_flops: 0 functional flops without scan, 0 scan flops outside every chain, 168 spare flops exempt with their clock tied
   floorplan check: 0 failed
   spc6 floorplan check: placed layout status 0, final layout status 0

The other regions hold 3 to 9 groups. ``make spc6-spares-bad`` writes three bad copies of the final layout and
requires each to fail its own items, and the scan trace to report the clocked flop:

=======================================  ================================================================
Bad copy                                 Result
=======================================  ================================================================
group 76 removed (one of two in lane 1)  FAIL spare_region/lane1: 1 groups (at least 2)
spare_00_nand2_0/A left floating         FAIL spare_inputs: 1 of 2352 spare inputs off their group's TIELO net
spare_00_sdfh_0/CLK on a core_clk leaf   FAIL spare_inputs, spare_flops and scan_flops (1 scan flop
net                                      outside every chain, 167 exempt); scan trace: SI from a tie cell,
                                         SE not from scan_en, 1 scan flop on no chain
=======================================  ================================================================

``make spc6-spare-census-bad`` copies the tree stage's list and changes spare_05_nand2_0 in four copies of the
final layout. The census stopped each:

.. code-block:: text

   Spare cells: 1175 in this stage, 1176 in the tree stage's list, 1 removed, 0 resized, moved or no longer dont_touch
   census case removed: stopped as it should: spare cells changed in this stage
   census case resized: stopped as it should: spare cells changed in this stage
   census case moved: stopped as it should: spare cells changed in this stage
   census case undone: stopped as it should: spare cells changed in this stage

The layout database itself refused to remove, rewire or move a spare while it was dont_touch or FIRM
(ODB-0362, ODB-0372, ODB-0359), so the bad copies lift those flags first.

Equivalence and scan
--------------------

The equivalence check of the ECO netlist with the spc6 RTL (``make spc6-equivalence``) passed in 103 s with
the spares in: they drive nothing, so no compared output sees them. The scan chain script leaves out the 168
flops with a tied clock and traces the same 12 chains of 20,967 flops as release 2.0:

.. code-block:: text

   scan: 534107 cells, 20967 scan flops, 22 flops without scan
   scan: 168 scan flops with a tied clock left out of the trace
   scan: SCAN SHIFT PASS: 12 chains, 20967 flops, 1740 s

Before the script knew spare flops, the first build's netlist gave 158 faults from its 156 spare flops (their
SI from a tie cell, SE not from scan_en, on no chain). The script now leaves a flop out only while its clock
is tied, and the bad copy with a clocked spare flop shows that such a flop is reported again.
