# Routing

# Repair on global routes
set setup_margin 0
set hold_margin 5

# Fillers, both flavours
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ECO on the routed layout, against extracted wires
set eco_setup_margin 0
set eco_hold_margin 2
