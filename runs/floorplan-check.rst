Floorplan check
===============

The floorplan check (flow/check_floorplan.tcl) holds a placed database to the floorplan and scan targets:
the 2:1 outline, 63% utilization, the memories' places, orientations and keep-outs, the pin sides and lane
order, the supplies of every cell, the supply pins on M7, the routing layers and the scan flops.

Its first run, on the placement at six engines (flow at commit 5c75107), failed on two items:

.. code-block:: text

   FAIL  outline: 275.670 x 139.320 um, ratio 1.979 (2.00 +-0.02)
         gen_engine\[0\].u_engine.error_i\[0\]$_DFF_P_/VDD has no supply
   FAIL  supplies: 41924 supply pins unconnected

The core was sized 2:1 and the die margin then made the outline 1.979. The scan flops that replace the
functional flops after the floorplan were never joined to the supply nets. The flow now sizes the die to 2:1
and runs the supply connection after the swap (commit db2ef8b), and the same check on the placement at four
engines passes every item:

=============  ==========================  ==========================
Item           Six engines, 5c75107        Four engines, db2ef8b
=============  ==========================  ==========================
outline        1.979                       2.000 (234.36 x 117.18 um)
utilization    64.1%                       62.9%
supplies       41,924 pins unconnected     0
other items    pass                        pass
=============  ==========================  ==========================
