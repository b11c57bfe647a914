# ECO: repair on extracted wires, with incremental routing

set timing_corners {slow fast}
source flow/load.tcl
source flow/settings/route.tcl

load_design $::env(ROUTED_DB)
set ::clock_tree_built 1
load_constraints
set reports $::env(STAGE_DIR)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Time the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners $reports $timing_corners
file rename -force $reports/summary.txt $reports/before.txt

# Repair, and route what changed
remove_fillers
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
set violations [detailed_route -check_only -output_drc $reports/drc_check.txt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Router violations: $violations, unrouted nets: $unrouted"

# Save ahead of extraction
save_stage $reports eco
write_verilog $reports/spc.v

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners $reports $timing_corners
set checks [open $reports/checks.txt w]
puts $checks "unrouted $unrouted\nrouter_violations $violations"
close $checks
exec cat $reports/summary.txt >> $reports/checks.txt
