# Floorplan: outline, memories, pins, taps, grid and scan flops

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/scan.tcl

load_design $::env(NETLIST)
load_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Size the outline from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.27
# The die is exactly twice as wide as it is high, so the core is a little wider than that, by the margin
if {[llength $frozen_core]} {
    lassign $frozen_core core_width core_height
} else {
    set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
    set margins [expr {(1 / $aspect - 1) * 2 * $core_margin}]
    set core_height [expr {$aspect * (sqrt($margins * $margins + 4 * $core_area / $aspect) - $margins) / 2}]
    set core_height [expr {round($core_height / $row_height / 2) * 2 * $row_height}]
    set core_width [expr {($core_height + 2 * $core_margin) / $aspect - 2 * $core_margin}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
}
puts [format "Cells %.0f um2, memories %.0f um2: core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform/openRoad/make_tracks.tcl

# Find the memories by their instance names
set lane_buffers {}
set banks {}
set mode_table ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_buffer\.u_ram\.u_macro$} $name -> lane]} {
        dict set lane_buffers $lane $name
    } elseif {[regexp {^gen_engine\\?\[(\d+)\\?\]\.u_engine\.gen_bank\\?\[(\d+)\\?\]\.u_bank\.u_macro$} $name -> engine bank]} {
        dict set banks $engine $bank $name
    } elseif {[regexp {^u_mode_table\.u_ram\.u_macro$} $name]} {
        set mode_table $name
    } else {
        error "memory $name has no place in the floorplan"
    }
}
set engines [dict size $banks]
puts "Memories: [dict size $lane_buffers] lane buffers, $engines engines of four banks, mode table $mode_table"

proc on_sites {x} { expr {round($x / $::site_width) * $::site_width} }
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
# Put a memory's M4 pins on the M4 tracks, and its pin edge at one phase of both the 36 nm tracks (M1 to M3)
# and the 48 nm M5 tracks. Banks whose edge lay 2 to 8 nm from an M5 track left the router no clean way into
# their pins, and banks at another phase of the 36 nm tracks kept 22 markers at their pin edges. Mirrored
# memories move east and others west, away from their neighbours, and north ones down.
proc on_grid {value pitch phase up} {
    set value [expr {round($value * 1000)}]
    set pitch [expr {round($pitch * 1000)}]
    set above [expr {(($value - round($phase * 1000)) % $pitch + $pitch) % $pitch}]
    if {$above && $up} { incr value [expr {$pitch - $above}] } else { incr value [expr {-$above}] }
    expr {$value / 1000.0}
}
proc place_memory {name x y orientation} {
    lassign [macro_size $name] width height
    if {$orientation in {MY R180}} {
        set x [expr {[on_grid [expr {$x + $width}] $::pin_edge_pitch $::pin_edge_east 1] - $width}]
    } else {
        set x [on_grid $x $::pin_edge_pitch $::pin_edge_west 0]
    }
    set y [on_grid $y $::pin_pitch [expr {$orientation in {MX R180} ? $::pin_pitch / 2 : 0}] [expr {$y < $::y0 + $height}]]
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
}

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
puts [format "Engine slices %.2f um wide, channels %.2f um" $slice [expr {$slice - 2 * $width}]]

# Mode table: against the north edge at the west side of the east column, pins facing east
lassign [macro_size $mode_table] width height
place_memory $mode_table $slices_x1 [expr {$y1 - $height}] MY

# Pins
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
set die_width [expr {$x1 + $core_margin}]
set die_height [expr {$y1 + $core_margin}]
dict for {lane region} $lane_pin_regions {
    lassign $region bottom top memory_bottom memory_top
    set_io_pin_constraint -region [format "left:%.2f-%.2f" $bottom $top] \
        -pin_names [port_names [list lane_clk$lane lane_rst_n$lane lane_data$lane*]]
    exclude_io_pin_region -region [format "left:%.2f-%.2f" [expr {$memory_bottom - $halo_y}] [expr {$memory_top + $halo_y}]]
}
set_io_pin_constraint -region right:* -pin_names [port_names {smp_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_width * 2 / 3}] $die_width] \
    -pin_names [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {($die_width - $centre_pins_width) / 2}] \
                                   [expr {($die_width + $centre_pins_width) / 2}]] \
    -pin_names [port_names {core_clk core_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_* test_mode}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Taps, with rows kept off the memories by the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

source flow/grid.tcl

swap_scan_flops
global_connect

report_design_area
save_stage $::env(STAGE_DIR) floorplan
