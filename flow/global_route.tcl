# Global route and repair on its wires

set timing_corners {slow fast}
source flow/load.tcl
source $::settings/route.tcl

load_design $::env(CTS_DB)
set ::clock_tree_built 1
load_constraints
set reports $::env(STAGE_DIR)

# Route the nets: signals on M2 to M7, clock trunks on the upper layers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports $timing_corners
file rename -force $reports/summary.txt $reports/before_repair.txt

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
global_connect

# Antennas on the global routes
check_antennas -report_file $reports/antennas.txt

# Reports
estimate_parasitics -global_routing
report_corners $reports $timing_corners
save_stage $reports grt
