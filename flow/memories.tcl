# Memories of the floorplan: found by their instance names, and placed on the tracks of their pins
#
# Sourced by a floorplan script after initialize_floorplan, with block, dbu, site_width, y0, pin_pitch,
# pin_edge_pitch, pin_edge_west and pin_edge_east set.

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
