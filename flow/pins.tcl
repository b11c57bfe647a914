# Pins by interface and taps, for a floorplan script
#
# Sourced after the memories are placed, with x1, y1, core_margin, halo_x, halo_y and lane_pin_regions set
# (each lane's band and its buffer's rows on the west edge).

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
