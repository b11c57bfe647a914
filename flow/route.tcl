# Detailed route, fillers, checks and the final netlist

set timing_corners {slow fast}
source flow/load.tcl
source $::settings/route.tcl
source flow/route_checks.tcl

load_design $::env(GRT_DB)
set ::clock_tree_built 1
load_constraints
set reports $::env(STAGE_DIR)

# Route in detail
detailed_route -output_drc $reports/drc.txt -verbose 1

# Mend the last markers by the layout tool's own step, where the tools give one
if {[info exists ::env(ROUTE_FINISH)] && $::env(ROUTE_FINISH) ne ""} { source $::env(ROUTE_FINISH) }

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Checks: antennas and router rules
check_antennas -report_file $reports/antennas.txt
file delete $reports/drc_check.txt
detailed_route -check_only -output_drc $reports/drc_check.txt

# Save the layout and its netlist ahead of extraction
save_stage $reports routed
write_verilog $reports/spc.v

# Time the extracted wires, where extraction can run
define_process_corner -ext_model_index 0 X
write_checks $reports $timing_corners $reports/drc_check.txt
