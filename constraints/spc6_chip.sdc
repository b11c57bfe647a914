# Chip-level constraints around spc6

# spc6 has spc's ports, clocks and port budgets, so the wrapper takes spc's chip constraints with spc6's own
# mean clock arrival at its registers, in ps. These are the sign-off's figures (clock_arrival) for the layout
# of DEF 3cee417ec771 and must be renewed with the layout. They place the port budgets only: the flat and the
# model timing read the same ones.
set mean_arrival {
    SS {core_clk 247.5 lane_clk0 76.0 lane_clk1 83.9 lane_clk2 81.1 lane_clk3 99.9 pclk 80.4}
    TT {core_clk 186.5 lane_clk0 56.6 lane_clk1 62.7 lane_clk2 60.1 lane_clk3 74.8 pclk 59.0}
    FF {core_clk 152.2 lane_clk0 46.0 lane_clk1 50.8 lane_clk2 48.9 lane_clk3 60.7 pclk 47.2}
}
source [file join [file dirname [info script]] spc_chip.sdc]
