Hand-off views of the final layout
==================================

The views of the spc level are written from the ECO stage's database (``build/spc/eco/eco.odb``) by
``make views`` into ``build/spc/views/``, and ``make signoff`` makes the same target. From release 1.0.1 the
target writes a timing model for each corner and mode, replaces the two parts of each model that the model
writer gets wrong with figures from the flat timing of the same session, times a chip-level wrapper with each
model and flat, and fails where a model promises more than the layout gives. The figures below come from
``make views`` on the layout built from commit 7aa3656 (ECO stage DEF SHA-256 a43e6d99f4e8, the layout of
release 1.0).

Views
-----

==========================  ==================================  =====================================================
File                        Written by                          Content
==========================  ==================================  =====================================================
``spc.lef``                 abstract session (SS)               abstract, 234.36 x 117.18 um, 282 signal pins on M4
                                                                and M5, obstructions on M1 to M7, V1 to V6 and the
                                                                implant layers, VDD and VSS on the M7 straps
``spc_func.sdc``            abstract session                    sign-off's func mode as read, mean arrivals as
                                                                reference pins
``spc_shift.sdc``           abstract session                    sign-off's shift mode as read
``spc_SS.spef`` and TT, FF  one session a corner                parasitics of 82,220 nets
``spc_SS_func.lib``         one session a corner and mode,      timing model of the corner and mode, with the pulse
and five more               then ``flow/model_patch.py``        widths and reset bounds of flat timing
``spc_SS_func.raw.lib``     the same session                    the model as the writer gave it, kept for comparison
and five more
``spc.v``                   copy                                netlist of the ECO stage
``spc.gds``                 copy                                layout of the ECO stage, memories named but not
                                                                defined
``checks.txt``              ``flow/check_views.py``             abstract and model checks
``models.txt``              ``flow/compare_models.py``          models against flat timing
==========================  ==================================  =====================================================

Each model session loads only its corner's libraries and takes 24 to 29 s with 4 threads. The whole target
takes 1.5 minutes with ``make -j4`` and 4 threads a session.

Pulse width in the models
-------------------------

Release 1.0's SS model asked for 371.1 ps high and 374.5 ps low at core_clk at zero slew, 4.9 ps more than the
740.7 ps period, so a chip-level timer reported a miss for any duty cycle. The flat sign-off passed the same
pins with 4.8 ps to spare.

Cause
~~~~~

Four sessions on the SS func database told the cause apart. Each wrote a model and reported every pulse width
check flat.

==============================  ====================  ======================  ===================================
Session                         Model, high at 0 ps   Flat, worst high pin    Flat requirement at the port
==============================  ====================  ======================  ===================================
Derates on, no port driver      371.12 ps             17.94 ps of slack       352.41 ps
Derates off, no port driver     350.51 ps             19.84 ps of slack       350.51 ps
==============================  ====================  ======================  ===================================

Without derates the model and the flat timing agree to the picosecond. With them the model asks 18.7 ps more.
The flat timer takes the open edge late and the close edge early too, but it removes the pessimism of the tree
that both edges share (21.3 ps of clock reconvergence pessimism at the worst bank pin). The model writer keeps
it, so the early and late derates count in full along the whole tree. The writer has no setting for this
(its help lists none), and the constraints must keep their derates, because the port arcs of the same model
depend on them.

Fix
~~~

The model session now takes each clock pin's requirement from its own flat timing after writing the model, and
``flow/model_patch.py`` writes it into the model's ``min_pulse_width`` tables, with a header that says so. For
each clock and each input slew of the table it sets the port's slew, reads every pulse width check of the clock
flat, and takes the port's half period less the worst slack of the phase. That is the binding pin's own
requirement plus the duty-cycle loss along its path, referred to the port. The model gets it rounded up to
0.01 ps with 0.5 ps added.

A chip timer looks the high phase up by the rising edge's slew and the low phase by the falling edge's (seen
with the model at unequal slews), while the requirement depends on both edges. A faster other edge shortens
the phase, so the flat session takes it at the fastest a clock driver gives: the falling slew at half the rising
one for the high phase, and the rising slew equal to the falling one for the low phase. With the constraints'
BUFx2 driver the falling slew is 0.74 of the rising one at core_clk. Taking the other edge at zero slew instead
was tried first and left the model 10 to 11 ps pessimistic at every clock, with core_clk's high phase
failing by 5.9 ps at the chip level.

The 0.5 ps margin covers the load that the chip's driver sees: the model's clock pin is one capacitance, the
flat port net has its wires, and the pulse widths differed by up to 0.2 ps between the two in the model check
before the margin was added.

Figures
~~~~~~~

Requirement at zero input slew, as written and in the models of release 1.0.1, in ps. A phase is high or low
at the clock pin. Release 1.0 shipped the func models as written.

=========  ======  =================  =================  =================  =================
Clock      Phase   SS func            SS shift           TT func            FF func
=========  ======  =================  =================  =================  =================
core_clk   high    371.12 -> 352.92   371.12 -> 351.89   361.38 -> 347.47   356.44 -> 344.98
core_clk   low     374.47 -> 354.92   374.47 -> 354.92   363.67 -> 348.62   358.87 -> 346.49
lane_clk0  high    339.04 -> 334.61   339.04 -> 334.61   339.29 -> 335.88   339.09 -> 336.22
lane_clk0  low     344.84 -> 340.41   344.84 -> 340.41   340.89 -> 337.47   339.02 -> 336.16
lane_clk1  high    341.68 -> 336.91   341.68 -> 336.90   340.58 -> 336.92   339.58 -> 336.55
lane_clk1  low     345.08 -> 340.30   345.08 -> 340.30   341.39 -> 337.73   339.65 -> 336.62
lane_clk2  high    344.43 -> 339.01   344.43 -> 339.01   342.33 -> 338.18   340.95 -> 337.50
lane_clk2  low     345.86 -> 340.44   345.86 -> 340.43   342.26 -> 338.11   340.73 -> 337.27
lane_clk3  high    346.09 -> 340.03   346.09 -> 340.03   343.81 -> 339.04   342.36 -> 338.29
lane_clk3  low     347.35 -> 341.29   347.35 -> 341.29   344.07 -> 339.30   342.49 -> 338.41
pclk       high    54.05 -> 49.84     54.05 -> 49.84     38.06 -> 34.77     30.21 -> 27.35
pclk       low     50.86 -> 46.30     50.86 -> 46.30     34.63 -> 31.14     26.19 -> 23.26
=========  ======  =================  =================  =================  =================

The TT and FF shift models differ from func by at most 0.74 ps (core_clk high, TT shift 346.73 ps and FF shift
344.38 ps; FF shift low 346.11 ps). At SS in func mode core_clk now asks for 352.92 + 354.92 = 707.84 ps, which
leaves 32.9 ps of the 740.7 ps period for the duty cycle of your clock. The binding pins are the template
banks' read clocks (gen_engine[2].u_engine.gen_bank[2] high at SS) and lane 3's buffer read clock (low). The
memory clock pins need 333 ps in each phase, as the constraints set.

Reset bounds in the models
--------------------------

The model check found a second fault of the writer. The resets are bounded to 600 ps from the pin with
``-ignore_clock_latency``, and the writer turned each bound into a setup arc against every clock that
subtracts the clock's latency inside the block, while the chip timer applies the same bound without latency.
The arcs were up to 110 ps optimistic (core_rst_n's fall, SS func), and the falling edge, whose worst path ends
in a clock network pin with no clock of its own, had no arc at all. The model session now reports the worst
slack from each reset pin to each clock's endpoints for each edge and each input slew of the arc's table, and
the model takes 600 ps less that slack. Where an endpoint without a clock is worse than every clocked one, its
figure bounds the edge at every clock of the port. Setup values of core_rst_n against core_clk went from
-64.76 ps to 111.38 ps at zero slew, and presetn's against pclk from -41.98 ps to 28.82 ps.

Clock-to-output and derates
---------------------------

The model check also showed that the writer leaves the constraints' derates out of the clock-to-output arcs
(prdata[0] at SS: 166.95 ps in the model, 175.16 ps flat, a factor of 1.05), while the setup and hold arcs hold
them. The chip timer must therefore derate the model's cell delays like its own cells. The chip constraints
apply the block's 0.95 and 1.05 to every cell, the model included, and the arcs then agree with flat timing
within 1.2 ps. The integration notes say so.

Models against flat timing
--------------------------

``make views`` times a chip-level wrapper (``spc_chip``, generated by ``flow/chip_wrapper.py``, which joins each
chip port to the block pin of the same name) at each corner and mode twice, in ``flow/model_check.tcl``: once
with the block flat (``spc.v`` and the corner's SPEF) and once as the model with the abstract. Flat, the block's
netlist stands as the chip, because the timer does not join the parasitics of a port net across the wrapper's
boundary (it warned of 280 nets without resistors). Both read ``constraints/spc_chip.sdc``: the mode's clocks,
uncertainties and case analysis, a BUFx2 on every input and 4 fF on every output, 0.95 and 1.05 derates on all
cells, the port delays of the block's constraints against the mean arrivals of the integration notes, the reset
bounds and the crossings' bounds.

``flow/compare_models.py`` compares 1,476 figures of each run: each port's worst setup and hold slack for each
edge, each output's late and early arrival from its clock edge, the worst pulse width slack of each clock and
phase, and each clock's arrival where it enters the block. A figure fails when the model is more than 2 ps
optimistic (any amount for pulse width, since no model may ask for less than flat timing), or more than 5 ps
pessimistic without a cause in ``flow/settings/model_causes.txt``. That list is empty.

Largest differences over the six runs (SS, TT, FF in func and shift), in ps. Optimistic is how much the model
promises beyond flat timing, pessimistic how much it takes away.

====================================  =======  ==========  ===========  =========================================
Class                                 Figures  Optimistic  Pessimistic  Where, and cause
====================================  =======  ==========  ===========  =========================================
Inputs on core_clk (scan_in 0 to 6)   168      0.4         0.6          scan_in[3] at FF
Inputs on lane_clk0 to lane_clk3      3,168    0.2         0.4          lane_data1 at FF, shift
Inputs on pclk                        1,104    0.2         0.3          pwdata at FF
Resets (bounded from the pin)         72       -0.1        0.6          presetn, lane_rst_n0
Outputs on core_clk                   1,008    0.4         1.2          smp_data, scan_out[6] at TT
Outputs on the lane clocks            96       0.3         0.7          scan_out[8] at FF
Outputs on pclk                       840      0.2         0.6          prdata at TT
Clock-to-output, every output         1,944    0.4         1.2          the same arcs as the outputs' slack
Pulse width, six clocks               72       -0.3        1.6          core_clk high at SS shift; the pairing
                                                                        of edge slews and the 0.5 ps margin
Clock pins, arrival                   144      1.0         0.7          core_clk at FF; model pin load against
                                                                        the flat net's wires
====================================  =======  ==========  ===========  =========================================

Every figure is within 1.6 ps of flat timing. The pulse widths are never optimistic: the model's slack is 0.3
to 1.6 ps below the flat slack. The clock pins' arrival is reported but not judged, since it enters every arc
that is judged.

``models.txt``::

   input            none                         setup_slack      12     -0.1    0.6  presetn ... / lane_rst_n0 ...
   pulse_width      core_clk                     high_slack       6      -1.0    1.1  core_clk high_slack FF shift / ...
   models: every figure within bounds

Abstract check
--------------

``flow/check_views.py`` compares the abstract with ``build/spc/eco/eco.def`` and fails on any difference: the
size against the die to 1 nm; the pin names and directions; each pin's shapes, layer by layer, at their
absolute places to 1 nm, supplies included; every M7 stripe of VDD and VSS in the special nets as a pin shape of
its net; and every wire and via of the layout's nets and special nets inside the abstract's obstructions and pin
shapes on its layer. It reads the DEF (100 MB) and the abstract in 21 s and checks them in 28 s.

The abstract writer writes no obstruction on the cut layers, so all 2,319,616 V1 cuts and the rest lay outside
the abstract. Every cut lay inside the obstructions of both metal layers beside it (a separate scratch count),
but a via of the chip's router needs no more than a gap, so the abstract step now covers V1 to V6 over the whole
outline.

.. code-block:: text

   pin shapes: 284 of 284 pins, supplies included, have the layout's layers, rectangles and places in the LEF, to 1 nm
   VDD: 22 M7 stripes in the layout's special nets, 22 of them are VDD pin shapes in the LEF
     M1: 263415 shapes, 0 outside
     V1: 2319616 shapes, 0 outside
     M2: 890133 shapes, 0 outside
     ...
     M7: 14520 shapes, 0 outside
   SS func: 282 ports, clock-to-output 148.6 to 428.5 ps over 81 outputs
   SS shift: 282 ports, clock-to-output 148.6 to 428.5 ps over 81 outputs
   views: every check passed

The cells' and the memories' own shapes are not in the DEF and are not checked against the obstructions.

Bad inputs
----------

``make views-bad`` (``tests/views/run_bad_views.sh``) makes three bad copies and fails unless each check fails
on its copy:

.. list-table::
   :header-rows: 1

   * - Bad copy
     - Check's result
   * - lane_clk0 moved up one M4 track (48 nm) in the abstract
     - ``FAIL lane_clk0: 1 layout shapes not in the LEF ['M4 (0.000 91.872 0.084 91.896)'], 1 LEF shapes not in
       the layout [...]``
   * - core_clk's high pulse width 3 ps lower in the SS func model
     - ``FAIL SS func pulse_width core_clk high_slack: model 1.4 ps optimistic (flat 4.8, model 6.3)``
   * - every table of smp_data[0] 20 ps lower in the SS func model
     - ``FAIL SS func clock_to_output smp_data[0] late_rise: model 20.4 ps optimistic (flat 371.1, model 350.7)``

A copy with one M4 obstruction cut back under a wire failed with ``FAIL M4: 384 routed shapes outside the
LEF's obstructions and pins``. Before the 0.5 ps margin, the copy 3 ps low passed at 1.9 ps optimistic,
which is why pulse width has no tolerance.

Not checked
-----------

* The check times the wrapper with the constraints' own driver and load. A clock driver whose falling slew is
  below half of its rising one, or whose rising slew is below its falling one, shortens a phase more than the
  model allows.
* The models' clock tree arcs (insertion of each clock), minimum period (712.2 ps at SS for core_clk), power,
  and path exceptions with ``-through`` or ``-to``, which the writer leaves out.
* The SPEF files against the database, and the GDS copy against the abstract.
* The memories are abstract, with one typical timing view at every corner, so every figure above rests on it.

The six-engine derivative spc6
------------------------------

spc6's views are written from its own ECO stage (``build/spc6/eco/eco.odb``) by ``make spc6-views`` into
``build/spc6/views/``, with the same rules, sessions and checks as spc's and 4 threads a session. Every file, the
abstract's macro, the models' cell and libraries (``spc6_SS_func`` and so on), the constraints' design and the
GDS's top cell are named ``spc6``, so that one chip library can hold spc and spc6 side by side. The views
sessions and the model check read spc6's settings (``flow/spc6/settings``) and fail when the top that you name,
the settings' top and the layout's top differ. ``make signoff`` runs ``spc6-views`` among spc6's checks, and
``make spc6-views-bad`` runs the bad copies below into ``build/spc6/views-bad/``.

The figures below are from spc6's final layout, built at commit 85c4a7e with the buffer at the core_clk pin
(DEF SHA-256 3cee417ec771), and were written by ``make spc6-views``. A first pass on a copy of the earlier
layout (DEF f6cef67532f8) passed every check with differences of the same size.

Views
~~~~~

================================  =====================================================================
File                              Content
================================  =====================================================================
``spc6.lef``                      abstract, 279.72 x 139.86 um, 282 signal pins (171 on M4, 111 on M5),
                                  obstructions on M1 to M7, V1 to V6 and the implant layers, VDD and VSS
                                  on 26 M7 straps each
``spc6_func.sdc``, shift          sign-off's modes as read, mean arrivals as reference pins
``spc6_SS.spef``, TT, FF          parasitics of 119,541 nets
``spc6_SS_func.lib``, five more   timing model of each corner and mode, with the pulse widths and reset
                                  bounds of flat timing, beside the ``.raw.lib`` as written
``spc6.v``, ``spc6.gds``          netlist and layout of the ECO stage, memories named but not defined
``checks.txt``, ``models.txt``    abstract and model checks, models against flat timing
================================  =====================================================================

With ``make`` alone, each session at 4 threads, the whole target took 5.2 minutes on the first copy (4.4
minutes on the final layout, beside a whole sign-off run):

==================================  ==============
Step                                Time
==================================  ==============
abstract and constraints            17 s
SPEF, each corner                   8 to 9 s
model, each corner and mode         29 to 41 s
abstract check                      40 s
model check, each flat run          4 to 6 s
model check, each model run         1 s or less
==================================  ==============

Pulse width and reset bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer overstates spc6's pulse widths for the cause found on spc (section Pulse width in the models),
and the flat figures replace them. Requirement at zero input slew, as written and in the models, in ps:

=========  ======  =================  =================  =================
Clock      Phase   SS func            TT func            FF func
=========  ======  =================  =================  =================
core_clk   high    378.26 -> 355.07   366.69 -> 349.31   360.09 -> 345.63
core_clk   low     382.68 -> 360.52   370.62 -> 353.25   365.09 -> 350.64
lane_clk0  high    339.65 -> 335.16   339.96 -> 336.46   339.74 -> 336.80
lane_clk0  low     345.25 -> 340.76   341.10 -> 337.61   339.23 -> 336.29
lane_clk1  high    340.24 -> 335.55   340.44 -> 336.78   340.14 -> 337.08
lane_clk1  low     345.21 -> 340.52   341.15 -> 337.48   339.32 -> 336.26
lane_clk2  high    344.00 -> 338.58   341.73 -> 337.55   340.31 -> 336.79
lane_clk2  low     345.90 -> 340.48   342.67 -> 338.49   341.13 -> 337.60
lane_clk3  high    344.07 -> 336.79   343.27 -> 337.67   342.25 -> 337.57
lane_clk3  low     350.32 -> 343.05   344.84 -> 339.24   342.26 -> 337.58
pclk       high    52.17 -> 48.26     37.00 -> 34.04     29.17 -> 26.72
pclk       low     51.16 -> 47.18     34.16 -> 31.14     25.56 -> 23.09
=========  ======  =================  =================  =================

At SS in func mode core_clk asks for 355.07 + 360.52 = 715.59 ps, which leaves 25.1 ps of the 740.7 ps
period for the duty cycle of your clock, against 32.9 ps on spc. The binding pins are a template bank's write
clock (gen_engine[3].u_engine.gen_bank[0], high) and the mode table's memory clock (low). On the earlier layout
the figures were 354.63 + 357.36 ps (28.7 ps left): the buffer at the pin gave the banks' high phase 8 ps and
cost the mode table's low phase 3.2 ps, which is still 10.3 ps above 333 ps at that pin.

The reset bounds are replaced as on spc (section Reset bounds in the models). At SS in func mode core_rst_n's
rising arc against core_clk went from -4.38 ps to 206.14 ps at zero slew and presetn's against pclk from
-40.20 ps to 23.66 ps. The writer gave the falling edges no arc, and the models now carry the flat bound for
them too (68.18 ps for core_rst_n).

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The wrapper (``spc6_chip``) instantiates ``spc6`` as ``u_spc6``. spc6 has spc's 31 ports, clocks and port
budgets, so ``constraints/spc6_chip.sdc`` sources spc's chip constraints with spc6's own mean clock arrival at
its registers. Those are the ``clock_arrival`` figures of spc6's whole sign-off run on the same layout (core_clk
247.5, 186.5 and 152.2 ps at SS, TT and FF), and they must be renewed with the layout. They place the port
budgets only, and the flat and the model timing read the same ones.

Each of the six runs compares 1,476 figures, 8,856 in all. 8,616 of them are judged: the clock slews are
reported only, and 28 figures a run have no value in either timing (the resets' hold slack, scan_en and
test_mode, which case analysis holds, and paddr[0] and paddr[1], which reach no register). Largest differences
over the six runs on the final layout, in ps:

====================================  =======  ==========  ===========  ====================================
Class                                 Figures  Optimistic  Pessimistic  Where
====================================  =======  ==========  ===========  ====================================
Inputs on core_clk (scan_in 0 to 6)   168      0.9         1.1          scan_in[5] at FF
Inputs on lane_clk0 to lane_clk3      3,168    0.4         0.6          scan_in[7] at SS and TT
Inputs on pclk                        1,104    0.4         0.7          pwdata at FF
Resets (bounded from the pin)         72       -0.1        0.3          presetn, lane_rst_n3
Outputs on core_clk                   1,008    0.2         0.8          smp_data[16] at FF, smp_valid at SS
Outputs on the lane clocks            96       0.2         0.6          scan_out[7]
Outputs on pclk                       840      0.4         1.0          prdata[19] at FF, scan_out[11] at TT
Clock-to-output, every output         1,944    0.4         1.0          the same arcs as the outputs' slack
Pulse width, six clocks               72       -0.3        2.1          core_clk high at SS shift
Clock pins, arrival                   144      1.1         0.8          pclk at FF
====================================  =======  ==========  ===========  ====================================

Every judged figure is within 2.1 ps of flat timing and none is more than 0.9 ps optimistic (the clock pins'
arrival, 1.1 ps, is reported). The pulse widths are never optimistic, and no cause of pessimism was needed.
``models.txt`` ends with ``models: every figure within bounds``. On the copy of the earlier layout the largest
differences were 0.5 ps optimistic and 1.5 ps pessimistic.

Abstract check
~~~~~~~~~~~~~~

``flow/check_views.py`` read the final DEF and the abstract in 29.6 s and had checked them after 38.9 s. It also
fails when the abstract's macro or a model's cell or library is not named after the top.

.. code-block:: text

   die 279.720 x 139.860 um, LEF 279.720 x 139.860 um
   pin shapes: 284 of 284 pins, supplies included, have the layout's layers, rectangles and places in the LEF, to 1 nm
   VDD: 26 M7 stripes in the layout's special nets, 26 of them are VDD pin shapes in the LEF
   VSS: 26 M7 stripes in the layout's special nets, 26 of them are VSS pin shapes in the LEF
     M1: 381009 shapes, 0 outside
     V1: 3345610 shapes, 0 outside
     M2: 1288031 shapes, 0 outside
     ...
     M7: 23891 shapes, 0 outside
   SS func: 282 ports, clock-to-output 144.5 to 442.5 ps over 81 outputs
   views: every check passed

Bad inputs
~~~~~~~~~~

``make spc6-views-bad`` failed each check on its copy, as it does for spc: the abstract with lane_clk0 moved
up one M4 track (48 nm), the SS func model with core_clk's high pulse width 3 ps lower, and the SS func model
with every table of smp_data[0] 20 ps lower.

=================================  ========================================================================
Bad copy                           Check's result on the final layout's views
=================================  ========================================================================
lane_clk0 48 nm up                 ``FAIL lane_clk0: 1 layout shapes not in the LEF ['M4 (0.000 111.552
                                   0.084 111.576)'], 1 LEF shapes not in the layout [...]``
core_clk high 3 ps lower           ``FAIL SS func pulse_width core_clk high_slack: model 0.9 ps optimistic
                                   (flat 11.8, model 12.7)``
smp_data[0] 20 ps lower            ``FAIL SS func clock_to_output smp_data[0] late_rise: model 20.4 ps
                                   optimistic (flat 378.3, model 357.8)``
=================================  ========================================================================

The name check was tried once by hand on a copy whose abstract names the macro ``spc`` and whose SS func model
names its library ``spc_SS_func`` and its cell ``spc``. It failed with ``FAIL the LEF's macro is spc, not spc6``
and ``FAIL SS func: the Liberty's names are {'library': 'spc_SS_func', 'cell': 'spc'}``. A views session asked
for spc6 without spc6's settings stopped with ``views of spc6 asked with the settings of spc in flow/settings``,
and one given spc's layout with ``the layout's top is spc, not spc6``.

Not checked
~~~~~~~~~~~

Each view of spc6 leaves out what spc's does (section Not checked): the clock drivers outside the pairing of
edge slews, the models' clock tree arcs, minimum period (721.3 ps at SS for core_clk), power and path exceptions
with ``-through`` or ``-to``, the SPEF files against the database, the GDS against the abstract, and the
memories, which are abstract with one typical timing view. The mean arrivals of the wrapper's constraints are
not measured by the target itself.
