# Chip-level constraints around spc6

# spc6 has spc's ports, clocks and port budgets, so the wrapper takes spc's chip constraints with spc6's own
# mean clock arrival at its registers, in ps. These are the sign-off's figures (clock_arrival) for release 2.2's
# layout, DEF 0b1bccccf2ce, and must be renewed with the layout. They place the port budgets only: the flat and
# the model timing read the same ones.
set mean_arrival {
    SS {core_clk 247.7 lane_clk0 76.3 lane_clk1 84.1 lane_clk2 81.2 lane_clk3 100.3 pclk 80.6}
    TT {core_clk 186.6 lane_clk0 56.9 lane_clk1 62.9 lane_clk2 60.2 lane_clk3 75.1 pclk 59.1}
    FF {core_clk 152.3 lane_clk0 46.2 lane_clk1 51.0 lane_clk2 49.0 lane_clk3 60.9 pclk 47.3}
}
source [file join [file dirname [info script]] spc_chip.sdc]
