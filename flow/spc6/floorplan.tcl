# Floorplan of the six-engine level spc6: outline, 29 memories, pins, taps, grid and scan flops
#
# The data flow runs west to east: lanes and buffers in the west column, six engine slices with two banks
# against the north edge and two against the south edge, and the mode table, registers, summing stage and
# output registers in the east column in front of the sample pins.

source flow/load.tcl
source $::settings/floorplan.tcl
source flow/scan.tcl

load_design $::env(NETLIST)
load_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(STAGE_DIR)/report.txt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# Size the outline from the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set site_width 0.054
set row_height 0.27
# The die is exactly twice as wide as it is high, so the core is a little wider than that, by the margin
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
    set outline "frozen"
} else {
    set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
    set margins [expr {(1 / $aspect - 1) * 2 * $core_margin}]
    set core_height [expr {$aspect * (sqrt($margins * $margins + 4 * $core_area / $aspect) - $margins) / 2}]
    set core_height [expr {round($core_height / $row_height / 2) * 2 * $row_height}]
    set core_width [expr {($core_height + 2 * $core_margin) / $aspect - 2 * $core_margin}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set outline [format "from the netlist, growth %.3f, utilization %.2f" $cell_growth $utilization]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
note [format "netlist: %d cells, %.1f um2 of cells, %.1f um2 of memories" $cell_count $cell_area $macro_area]
note [format "outline (%s): core %.3f x %.3f um, die %.3f x %.3f um = %.1f um2" $outline $core_width $core_height \
          $die_width $die_height [expr {$die_width * $die_height}]]
note [format "utilization of the core by the netlist: %.1f%% (cells grown by %.3f: %.1f%%)" \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_growth \
          [expr {100 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# Memories, found by query on their instance names: 4 lane buffers, 4 banks for each engine and the mode table
source flow/memories.tcl
if {[dict size $lane_buffers] != 4 || $engines != 6 || $mode_table eq ""} {
    error "spc6 needs 4 lane buffers, 6 engines and a mode table"
}
dict for {engine names} $banks {
    if {[dict size $names] != 4} { error "engine $engine has [dict size $names] banks, not 4" }
}
note "memories: [dict size $lane_buffers] lane buffers, $engines engines of four banks, mode table: 29 in all"

# Lane buffers: flush with the west edge in their lane's quarter, lane 0 northmost, pins facing the core
set band [expr {$core_height / 4}]
set lane_pin_regions {}
dict for {lane name} $lane_buffers {
    lassign [macro_size $name] width height
    set top [expr {$y1 - $lane * $band}]
    set y [expr {round(($top - $band / 2 - $height / 2) / $row_height) * $row_height}]
    place_memory $name $x0 $y MY
    dict set lane_pin_regions $lane [list [expr {$top - $band}] $top $y [expr {$y + $height}]]
}

# Template banks: a slice per engine, west to east. Banks 0 and 1 lie against the north edge, 2 and 3 against
# the south edge; each pair faces its pins into the slice's channel.
set slices_x0 [expr {$x0 + $west_column}]
set slices_x1 [expr {$x1 - $east_column}]
set slice [expr {($slices_x1 - $slices_x0) / $engines}]
dict for {engine names} $banks {
    set west [on_sites [expr {$slices_x0 + $engine * $slice}]]
    set east [on_sites [expr {$slices_x0 + ($engine + 1) * $slice}]]
    lassign [macro_size [dict get $names 0]] width height
    set east_x [expr {floor(($east - $width) * 1000) / 1000}]
    place_memory [dict get $names 0] $west [expr {$y1 - $height}] MY
    place_memory [dict get $names 1] $east_x [expr {$y1 - $height}] R0
    place_memory [dict get $names 2] $west $y0 R180
    place_memory [dict get $names 3] $east_x $y0 MX
}
note [format "engine slices: %d of %.2f um from x %.2f to %.2f, channels %.2f um between bank columns %.2f um wide" \
          $engines $slice $slices_x0 $slices_x1 [expr {$slice - 2 * $width}] $width]
note [format "columns: west %.2f um (lanes and buffers), east %.2f um (mode table, registers, summing stage)" \
          $west_column $east_column]

# Mode table: against the north edge at the west side of the east column, pins facing east
lassign [macro_size $mode_table] width height
place_memory $mode_table $slices_x1 [expr {$y1 - $height}] MY

source flow/pins.tcl

source flow/grid.tcl

swap_scan_flops
global_connect

report_design_area
close $report
save_stage $::env(STAGE_DIR) floorplan
