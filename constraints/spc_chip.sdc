# Chip-level constraints around spc

# A wrapper that only joins the chip's ports to the block's pins, timed with the block flat or as its model.
# ::CHIP_CORNER (SS, TT or FF) and ::SIGNOFF_MODE (func or shift) choose the figures.
set mode [expr {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift" ? "shift" : "func"}]
set corner $::CHIP_CORNER

if {$mode eq "shift"} {
    set periods {core_clk 10000.0 lane_clk 10000.0 pclk 10000.0}
} else {
    set periods {core_clk 740.7 lane_clk 3199.6 pclk 10000.0}
}

# Clocks
create_clock -name core_clk -period [dict get $periods core_clk] [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period [dict get $periods lane_clk] [get_ports lane_clk$lane]
}
create_clock -name pclk -period [dict get $periods pclk] [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks lane_clk*]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Test controls
set test_level [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
# The derates reach the block's cells when it is flat, and the model's clock-to-output arcs when it is not,
# because the model writer leaves them out of those arcs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memory_cells [get_lib_cells -quiet {*/fakeregfile_* */fakeram_*}]
if {[llength $memory_cells]} {
    set_timing_derate -early 0.90 -cell_delay $memory_cells
    set_timing_derate -late 1.10 -cell_delay $memory_cells
    set memory_clock_pins [get_pins -hierarchical -filter "name =~ *clk" -of_objects \
                               [get_cells -hierarchical -filter "ref_name =~ fake*"]]
    set_min_pulse_width -high 333 $memory_clock_pins
    set_min_pulse_width -low 333 $memory_clock_pins
}
# Mean clock arrival at the block's port registers, in ps, from the integration notes (section Mean arrival at
# the port registers). The chip's registers that talk to the block are balanced to it. The constraints of
# spc6's wrapper set their own table before they source this file.
if {![info exists mean_arrival]} {
    set mean_arrival {
        SS {core_clk 224.7 lane_clk0 80.6 lane_clk1 75.7 lane_clk2 81.5 lane_clk3 88.8 pclk 85.8}
        TT {core_clk 168.0 lane_clk0 59.6 lane_clk1 55.8 lane_clk2 60.5 lane_clk3 66.6 pclk 63.8}
        FF {core_clk 136.7 lane_clk0 48.0 lane_clk1 44.8 lane_clk2 49.1 lane_clk3 54.6 pclk 51.5}
    }
}
proc chip_delay {clock late ports} {
    set arrival [dict get $::mean_arrival $::corner $clock]
    set_input_delay -clock $clock -max [expr {$late + $arrival}] [get_ports -quiet $ports]
    set_input_delay -clock $clock -min $arrival [get_ports -quiet $ports]
}
proc chip_output_delay {clock late ports} {
    set arrival [dict get $::mean_arrival $::corner $clock]
    set_output_delay -clock $clock -max [expr {$late - $arrival}] [get_ports $ports]
    set_output_delay -clock $clock -min [expr {-$arrival}] [get_ports $ports]
}

# Lanes
foreach lane {0 1 2 3} {
    if {$mode eq "shift"} {
        chip_delay lane_clk$lane 3000 lane_data${lane}[*]
    } else {
        set_input_delay -clock lane_clk$lane -max 1400 [get_ports lane_data${lane}[*]]
        set_input_delay -clock lane_clk$lane -min 250 [get_ports lane_data${lane}[*]]
    }
}

# Samples
chip_output_delay core_clk [expr {$mode eq "shift" ? 3000 : 300}] {smp_valid smp_tag[*] smp_data[*]}

# Register bus
set late [expr {$mode eq "shift" ? 3000 : 4500}]
chip_delay pclk $late {psel penable pwrite paddr[*] pwdata[*]}
chip_output_delay pclk $late {prdata[*] pready pslverr}

# Test ports
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
set chain 0
foreach clock $chain_clocks {
    set period [dict get $periods [expr {[string match lane_clk* $clock] ? "lane_clk" : $clock}]]
    set late [expr {$mode eq "shift" ? 3000 : 0.3 * $period}]
    chip_delay $clock $late scan_in[$chain]
    chip_output_delay $clock $late scan_out[$chain]
    incr chain
}
chip_delay core_clk [expr {$mode eq "shift" ? 3000 : 0.3 * [dict get $periods core_clk]}] {scan_en test_mode}

# Resets
foreach port {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 presetn} {
    # The block releases each reset through its own synchronizer, so the port is bounded from the pin.
    set_max_delay 600 -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# Crossings inside the block
foreach lane {0 1 2 3} {
    # The block's synchronizers carry these paths, as its own constraints state.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
set_max_delay 600 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
