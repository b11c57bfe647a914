# Placement

set place_density 0.72
set setup_margin 0

# Buffer for an input port whose net repair has shared with logic
set port_buffer_cell BUFx2_ASAP7_75t_L
