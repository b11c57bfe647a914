# Floorplan

# Outline: 2:1, long east to west, for 63% utilization at placement. The cell area is the netlist's, grown
# by what placement showed for scan flops, taps, port buffers and repair. The outline is frozen with the RTL,
# so the core's width and height are given in um; they are the ones that the formula gave.
set utilization 0.63
set aspect 0.5
set cell_growth 1.15
set frozen_core {232.2 115.02}
set core_margin 1.08

# Columns beside the engine slices, in um
set west_column 21.6
set east_column 40.0

# Keep-out around macros, in um
set halo_x 1.08
set halo_y 1.08

# Memory pins: the M4 pitch of their rows, and the common pitch of the 36 nm and 48 nm vertical tracks with
# the place of a west and an east pin edge on it. Every bank at these two phases routed clean.
set pin_pitch 0.048
set pin_edge_pitch 0.144
set pin_edge_west 0.117
set pin_edge_east 0.008

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set centre_pins_width 10.0

# Taps
set tap_distance 25
