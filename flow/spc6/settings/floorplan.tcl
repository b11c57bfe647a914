# Floorplan of spc6

source flow/settings/floorplan.tcl

# Outline: 2:1, long east to west, for 63% utilization at placement, sized from the synthesized netlist. The
# growth from synthesis to placement is measured again at six engines, and the outline is given in um once it
# is frozen.
set utilization 0.63
set aspect 0.5
set cell_growth 1.15
set frozen_core {}
