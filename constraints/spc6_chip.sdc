# Chip-level constraints around spc6

# spc6 has spc's ports, clocks and port budgets, so the wrapper takes spc's chip constraints with spc6's own
# mean clock arrival at its registers, in ps. These are the sign-off's figures (clock_arrival) for the layout
# of DEF f6cef67532f8 and must be renewed with the layout. They place the port budgets only: the flat and the
# model timing read the same ones.
set mean_arrival {
    SS {core_clk 248.8 lane_clk0 76.1 lane_clk1 84.7 lane_clk2 81.2 lane_clk3 99.8 pclk 80.6}
    TT {core_clk 185.8 lane_clk0 56.6 lane_clk1 63.3 lane_clk2 60.2 lane_clk3 74.7 pclk 59.2}
    FF {core_clk 150.8 lane_clk0 45.9 lane_clk1 51.2 lane_clk2 48.9 lane_clk3 60.6 pclk 47.3}
}
source [file join [file dirname [info script]] spc_chip.sdc]
