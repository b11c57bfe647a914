Hand-off views of the final layout
==================================

The views of the spc level are written from the ECO stage's database (``build/spc/eco/eco.odb``) by
``make views`` into ``build/spc/views/``. The layout tool runs four sessions of about 20 s each with 4 threads:
one for the abstract and the two modes' constraints, and one for each corner, which loads only that corner's
libraries. The target is redone only when the database, ``flow/views.tcl``, the design settings or the
constraints change.

Views
-----

==================  ========  ===============================================================================
File                Size      Content
==================  ========  ===============================================================================
``spc.lef``         1.7 MB    abstract, 234.36 x 117.18 um, 282 signal pins on M4 and M5, obstructions on
                              M1 to M7, VDD and VSS on the M7 straps
``spc_SS.lib``      747 kB    timing model at SS (0.63 V, 100 C), functional mode
``spc_TT.lib``      744 kB    timing model at TT (0.70 V, 25 C), functional mode
``spc_FF.lib``      742 kB    timing model at FF (0.77 V, 0 C), functional mode
``spc_*.spef``      79 MB     parasitics of 82,220 nets, one file for each corner
``spc_func.sdc``    111 kB    functional mode's constraints as read
``spc_shift.sdc``   131 kB    shift mode's constraints as read
``spc.v``           21 MB     netlist, a copy of the ECO stage's
``spc.gds``         105 MB    layout, a copy of the ECO stage's
==================  ========  ===============================================================================

The timing models are written from the constraints without their ``set_driving_cell`` lines, because the
model would otherwise count the clock port's driver into every arc. The mode files keep them, and their port
delays count from the mean clock arrival at the slow corner's extracted wires.

The platform's extraction rules hold a single model, so the three SPEF files carry the same RC. They differ
only in the last digit of 183 values, from the threads' order of summing.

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

Checks
------

``flow/check_views.py`` compares the abstract with the die and the pins of ``eco.def``, and reads each model's
ports and its late clock-to-output at the smallest slew and load. Every check passed:

======  =======  ===============================  ========
Corner  Ports    Clock-to-output of 81 outputs    Outputs
======  =======  ===============================  ========
SS      282      148.6 to 428.5 ps                81
TT      282      108.3 to 311.8 ps                81
FF      282      85.0 to 243.8 ps                 81
======  =======  ===============================  ========

Every output is faster at TT than at SS and faster at FF than at TT, so no corner took the slow corner's
delays. The slowest outputs are the scan chain ends (``scan_out[6]`` at 428.5 ps at SS).

Not checked
-----------

* The models' setup and hold arcs against flat timing of the layout. The tool warns that the models leave out
  path exceptions with ``-through`` or ``-to``, so they may be tighter than the constraints.
* The models' area (17,039 um2) is the cells' area, not the die's (27,462 um2).
* The models are in functional mode only, with ``scan_en`` and ``test_mode`` held low.
* The GDS copy against the abstract, and the netlist copy against the database.
