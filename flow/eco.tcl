# ECO: repair on extracted wires, with incremental routing

set timing_corners {slow fast}
source flow/load.tcl
source $::settings/route.tcl
source flow/route_checks.tcl

load_design $::env(ROUTED_DB)
set ::clock_tree_built 1
load_constraints
set reports $::env(STAGE_DIR)
set block [ord::get_db_block]

# Time the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners $reports $timing_corners
file rename -force $reports/summary.txt $reports/before.txt

# Repair, and route what changed
remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/drc.txt -verbose 1
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement

# Checks
check_antennas -report_file $reports/antennas.txt
file delete $reports/drc_check.txt
detailed_route -check_only -output_drc $reports/drc_check.txt

# Save ahead of extraction
save_stage $reports eco
write_verilog $reports/$::top.v

# Time the extracted wires, where extraction can run
write_checks $reports $timing_corners $reports/drc_check.txt
