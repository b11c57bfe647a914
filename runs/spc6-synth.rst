First synthesis at six engines
==============================

The derivative's sources (release 1.1's patched copy with ``spc6/rtl.patch``, commit 1518511) were synthesized
with the release's own script at ``ENGINE_COUNT`` 6, top ``spc6``, with ``make spc6-synth``. Release 1.1's
patched copy at four engines (``make eco-synth``, same script) stands beside it. Both read the slow corner with
LVT and SLVT cells, keep every register as written and take the constraints of the func mode.

=====================================  ==================  ===============
Figure                                 spc, release 1.1    spc6
=====================================  ==================  ===============
Cells                                  68,249              99,336
Registers                              14,603              20,989
Area, memories included (um2)          15,149.4            21,720.3
Memories                               21 (5,605 um2)      29 (7,852 um2)
SLVT share (``slvt_share.py``)         3.91%               3.39%
Worst slack, layout estimate (ps)      +12.3               +3.2
Worst slack, ideal wires (ps)          -140.0              -237.7
Run time                               17 s (8 threads)    36 s (6 threads)
=====================================  ==================  ===============

The two engines add 31,087 cells, about 15,500 each. The count stays below the 110,000 synthesized cells that
the sign-off machine takes in one level (90% of it), and far below the cells ceiling of 198,000 that the limits
give spc6. Sign-off's size check later read 98,932 logic cells against that ceiling (the run in
``runs/spc6-signoff.rst``).

The worst path by the layout estimate runs from an engine's switch flag to its NCO phase register (3.2 ps to
spare). With ideal clocks and wires counted by fan-out alone, the worst endpoints are the bank address registers
of every engine, fed through one unbuffered inverter with 37 loads from the scheduler's slot path. Synthesis
leaves such nets to the layout, and placement buffers them (the floorplan record).

As at four engines, three cell kinds make up over half of the count: 20,546 DFFHQN flops, 21,738 INVx1 that
restore the RTL's polarity behind them, and 14,264 AO32 hold multiplexers of registers with an enable.
