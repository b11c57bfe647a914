# Detailed route, fillers, checks and the final netlist

set timing_corners {slow fast}
source flow/load.tcl
source flow/settings/route.tcl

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

# Checks: wiring, router rules and antennas
check_antennas -report_file $reports/antennas.txt
set violations [detailed_route -check_only -output_drc $reports/drc_check.txt]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Router violations: $violations, unrouted nets: $unrouted"

# Save the layout and its netlist ahead of extraction
save_stage $reports routed
write_verilog $reports/spc.v

# Reports on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners $reports $timing_corners
set checks [open $reports/checks.txt w]
puts $checks "unrouted $unrouted\nrouter_violations $violations"
close $checks
exec cat $reports/summary.txt >> $reports/checks.txt
