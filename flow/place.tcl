# Placement: scan chains, global and detailed placement, repair at the slow corner

source flow/load.tcl
source $::settings/place.tcl
source flow/scan.tcl

load_design $::env(FLOORPLAN_DB)
load_constraints

# Rough placement to order the chains by
global_placement -density $place_density
stitch_scan_chains $chain_clocks

# Timing-driven placement
global_placement -timing_driven -density $place_density

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Give each input port a buffer of its own, then keep its net as it is. Repair had split one reset's net and
# left an AND gate on the port beside the new buffer, which sign-off counts as a port without a buffer.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] > 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
        incr port_buffers
    }
    set_dont_touch [$net getName]
}
puts "Port buffers added after repair: $port_buffers"
detailed_placement

# Setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# Join the new cells' supply pins to the grid
global_connect

# Reports
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup.txt
report_checks -path_delay min -group_path_count 20 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_tns > $reports/summary.txt
report_wns >> $reports/summary.txt
report_worst_slack -min >> $reports/summary.txt
report_design_area >> $reports/summary.txt

# Count placed cells as sign-off does: no taps, fill or decap
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/summary.txt a]
puts $summary [format "placed cells %d\ncell area %.1f um2\nutilization %.1f %%\ncore %.3f x %.3f um" $cells $cell_area \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
close $summary

save_stage $::env(STAGE_DIR) placed
