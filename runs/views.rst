Hand-off views of the final layout
==================================

The views of the spc level are written from the ECO stage's database (``build/spc/eco/eco.odb``) by
``make views`` into ``build/spc/views/``, and ``make signoff`` makes the same target. The layout tool runs four
sessions of about 20 s each with 4 threads: one for the abstract and the two modes' constraints, which loads
the SS libraries, and one for each corner, which loads only that corner's libraries. The target is redone only
when the database, ``flow/views.tcl``, the design settings or the constraints change.

The views in ``build/spc/views/`` were written from the layout that the third whole sign-off run passed
(Whole sign-off, section Third run: SIGNOFF PASS). The stamp of the views names the same database as
``build/spc/eco/``, and the GDS copy and the ECO stage's DEF have the hashes that the sign-off report lists as
its inputs. The constraints have since changed in their comments only (commit 37f84fc), so the next
``make views`` writes the views again.

Views
-----

The files have rules of their own in the Makefile (the abstract and both mode files share one), and
``make views`` builds them all and then runs the check below.

==================  ========  =======================  =========================================================
File                Size      Written by               Content
==================  ========  =======================  =========================================================
``spc.lef``         1.7 MB    abstract session         abstract, 234.36 x 117.18 um, 282 signal pins on M4 and
                                                       M5, obstructions on M1 to M7 and the implant layers, VDD
                                                       and VSS on the M7 straps
``spc_func.sdc``    111 kB    abstract session         sign-off's func mode as read, mean arrivals as reference
                                                       pins
``spc_shift.sdc``   131 kB    abstract session         sign-off's shift mode as read, mean arrivals as reference
                                                       pins
``spc_SS.lib``      747 kB    SS session               timing model at SS (0.63 V, 100 C), func mode
``spc_TT.lib``      744 kB    TT session               timing model at TT (0.70 V, 25 C), func mode
``spc_FF.lib``      742 kB    FF session               timing model at FF (0.77 V, 0 C), func mode
``spc_SS.spef``     79 MB     SS session               parasitics of 82,220 nets
``spc_TT.spef``     79 MB     TT session               the same
``spc_FF.spef``     79 MB     FF session               the same
``spc.v``           21 MB     copy                     netlist of the ECO stage
``spc.gds``         104 MB    copy                     layout of the ECO stage, memories named but not defined
``checks.txt``      311 B     ``flow/check_views.py``  the check's results
==================  ========  =======================  =========================================================

The timing models are written from the constraints without their ``set_driving_cell`` lines, because the
model would otherwise count the clock port's driver into every arc. The mode files keep them, and their port
delays count from one register's clock pin for each clock, the one whose arrival at SS lay nearest the mean.

Headers
-------

The abstract::

    MACRO spc
      FOREIGN spc 0 0 ;
      CLASS BLOCK ;
      SIZE 234.36 BY 117.18 ;
      PIN core_clk
        DIRECTION INPUT ;

A timing model::

    library (spc_TT) {
      time_unit : "1ps";
      nom_voltage : 0.70;
      cell ("spc") {
        area : 17038.735;
        timing_model_type : extracted;

The parasitics::

    *SPEF "ieee 1481-1999"
    *DESIGN "spc"
    *T_UNIT 1 NS
    *C_UNIT 1 PF
    *R_UNIT 1 OHM

A mode's constraints::

    current_design spc
    create_clock -name core_clk -period 740.7000 [get_ports {core_clk}]
    set_clock_uncertainty -setup 25.0000 core_clk
    set_propagated_clock [get_clocks {core_clk}]

The corner of each timing model
-------------------------------

Each model's session log lists the ten cell libraries of its own corner and no other, beside the memories'
single typical libraries. The library headers agree (``nom_voltage`` 0.63, 0.70 and 0.77 V, ``nom_temperature``
100, 25 and 0 C). Every model holds two clock-to-output arcs for each of the 81 outputs, a late one and an early
one (in the groups with an ``sdf_cond``), each with a rise and a fall table. The first value of each table,
at no input slew and the smallest load, was compared across the three models by script.

=======  ======================  ======================  ========================
Model    Late, 81 outputs        Early, 81 outputs       Slowest late arc
=======  ======================  ======================  ========================
SS       148.6 to 428.5 ps       138.4 to 401.0 ps       436.1 ps, scan_out[6]
TT       108.3 to 311.8 ps       101.0 to 292.4 ps       314.9 ps, scan_out[6]
FF       85.0 to 243.8 ps        79.6 to 228.7 ps        244.6 ps, scan_out[6]
=======  ======================  ======================  ========================

None of the 324 first values is shared by two models. Every one is smaller at TT than at SS and smaller at FF
than at TT, the late ones by factors of 0.70 to 0.75 and 0.75 to 0.81. The late ranges are those of
``checks.txt``, which takes the smaller of rise and fall for each output. Each model therefore carries its own
corner's clock-to-output, SS in ``spc_SS.lib``, TT in ``spc_TT.lib`` and FF in ``spc_FF.lib``.

The parasitics
--------------

The platform's extraction rules hold a single model, so the three SPEF files carry the same RC. Net by net,
the total capacitance agrees to 1 part in 100,000 and the summed resistance to 3 parts in 10,000. TT differs
from SS in the values of 53 nets (183 lines). FF differs from SS in the values of 55 nets and in the node
numbering of 7 more, two of which it splits into one more resistor. No file holds an RC corner of its own.

Check
-----

``flow/check_views.py`` compares the views with ``build/spc/eco/eco.def`` and fails on any difference:

* the abstract's size against the die, to 1 nm
* the set of pin names in the abstract and in the DEF, VDD and VSS included, and each pin's direction
* the layers of each pin, where the DEF's must be among the abstract's, and VDD and VSS on M7 alone
* every signal port of the DEF in each timing model
* a late clock-to-output for every output in each model, between 20 and 1,000 ps, read at the first slew and
  load of its tables
* every output faster at TT than at SS and faster at FF than at TT

It passed on these views:

.. code-block:: text

   die 234.360 x 117.180 um, LEF 234.360 x 117.180 um
   pins: 284 in the layout, 284 in the LEF
   SS: 282 ports, clock-to-output 148.6 to 428.5 ps over 81 outputs
   TT: 282 ports, clock-to-output 108.3 to 311.8 ps over 81 outputs
   FF: 282 ports, clock-to-output 85.0 to 243.8 ps over 81 outputs
   views: every check passed

It was seen to fail twice on copies of these views. With ``spc_SS.lib`` in place of ``spc_TT.lib`` it reported
``FAIL TT not faster than SS at 81 outputs``, and with the abstract's height changed to 117.21 um it reported
``FAIL LEF size differs from the die``. With lane_clk0 moved to y = 10.02 um in the abstract it passed, which
shows that pin places are not compared. A separate script compared the shape and place of all 282 signal pins
of the abstract with the DEF, and found no difference.

Not checked
-----------

* The places and shapes of the pins, and the obstructions. The check compares names, directions and layers
  only.
* The models' early arcs, setup and hold arcs, pulse widths and clock tree arcs, and any model against flat
  timing of the layout. The layout tool warns that the models leave out path exceptions with ``-through`` or
  ``-to``, so they may be tighter than the constraints.
* The pulse width at core_clk in the SS model, 371.1 ps high and 374.5 ps low at zero slew, which together
  exceed the 740.7 ps period. A chip-level timer with that model reports a miss that the flat sign-off does
  not have. The TT and FF models ask for 361.4 and 363.7 ps, and 356.4 and 358.9 ps.
* Ports that a model has beyond the DEF's, and the directions of the models' ports.
* The SPEF files and the mode files, which the check does not read.
* The models' area (17,039 um2), which is the cells' area, not the die's (27,462 um2).
* The models are in func mode only, with ``scan_en`` and ``test_mode`` held low.
* The GDS copy against the abstract, and the netlist copy against the database.
