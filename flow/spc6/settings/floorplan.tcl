# Floorplan of spc6

source flow/settings/floorplan.tcl

# Outline: 2:1, long east to west, for 63% utilization at placement. It was sized from the synthesized netlist
# with the growth to placement measured at six engines (1.15), and is frozen since the first full pass routed.
set utilization 0.63
set aspect 0.5
set cell_growth 1.15
set frozen_core {277.56 137.70}
