# Placement

set place_density 0.72
set setup_margin 0
