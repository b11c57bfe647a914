# Colesberg-SPC constraints

# Mode
set signoff_mode ""
if {[info exists ::env(SIGNOFF_MODE)]} { set signoff_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set signoff_mode $::SIGNOFF_MODE }
set mode [expr {$signoff_mode eq "shift" ? "shift" : "func"}]

if {$mode eq "shift"} {
    set core_period 10000.0
    set lane_period 10000.0
    set pclk_period 10000.0
} else {
    set core_period 740.7
    set lane_period 3199.6
    set pclk_period 10000.0
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane_clk0 to lane_clk3
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
set_clock_uncertainty -setup 100 [get_clocks lane_clk*]
set_clock_uncertainty -hold 8 [get_clocks lane_clk*]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Sign-off's modes hold the test controls: shift mode has scan_en and test_mode at 1, every other mode at 0.
# The layout leaves both free, so that shift paths get hold repair too.
if {$signoff_mode ne ""} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    # Hold scan_en at its level in this sign-off mode, so that only this mode's paths are timed.
    set_case_analysis $test_level [get_ports scan_en]
    # Hold test_mode with it, which bypasses the reset synchronizers in shift mode only.
    set_case_analysis $test_level [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memory_cells [get_lib_cells {*/fakeregfile_* */fakeram_*}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# Memory clock pins
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
# The memories' abstract views carry no pulse-width figure, so both phases at every memory clock pin are held to
# 45% of the core cycle (333 ps).
set_min_pulse_width -high 333 $memory_clock_pins
set_min_pulse_width -low 333 $memory_clock_pins

# Mean clock arrival at the registers
source /opt/signoff/sdc.tcl
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
    set outside($clock) [at_mean_arrival $clock]
}

# Lanes
foreach lane {0 1 2 3} {
    set data [get_ports lane_data${lane}[*]]
    if {$mode eq "shift"} {
        set_input_delay {*}$outside(lane_clk$lane) -max 3000 $data
        set_input_delay {*}$outside(lane_clk$lane) -min 0 $data
    } else {
        set_input_delay -clock lane_clk$lane -max 1400 $data
        set_input_delay -clock lane_clk$lane -min 250 $data
    }
    if {$signoff_mode eq ""} {
        # The layout also repairs shift mode's hold, whose early budget counts from the mean arrival at the
        # registers, not from the pin: add it, as that is the tighter of the two once the tree is built.
        set_input_delay {*}$outside(lane_clk$lane) -min 0 -add_delay $data
    }
}

# Samples
set samples [get_ports {smp_valid smp_tag[*] smp_data[*]}]
set late [expr {$mode eq "shift" ? 3000 : 300}]
set_output_delay {*}$outside(core_clk) -max $late $samples
set_output_delay {*}$outside(core_clk) -min 0 $samples

# Register bus
set bus_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set bus_outputs [get_ports {prdata[*] pready pslverr}]
set late [expr {$mode eq "shift" ? 3000 : 4500}]
set_input_delay {*}$outside(pclk) -max $late $bus_inputs
set_input_delay {*}$outside(pclk) -min 0 $bus_inputs
set_output_delay {*}$outside(pclk) -max $late $bus_outputs
set_output_delay {*}$outside(pclk) -min 0 $bus_outputs

# Test ports
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
set periods [dict create core_clk $core_period pclk $pclk_period]
foreach lane {0 1 2 3} { dict set periods lane_clk$lane $lane_period }
set chain 0
foreach clock $chain_clocks {
    set late [expr {$mode eq "shift" ? 3000 : 0.3 * [dict get $periods $clock]}]
    set_input_delay {*}$outside($clock) -max $late [get_ports scan_in[$chain]]
    set_input_delay {*}$outside($clock) -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$outside($clock) -max $late [get_ports scan_out[$chain]]
    set_output_delay {*}$outside($clock) -min 0 [get_ports scan_out[$chain]]
    incr chain
}
set controls [get_ports {scan_en test_mode}]
if {$signoff_mode ne ""} {
    set late [expr {$mode eq "shift" ? 3000 : 0.3 * $core_period}]
    set_input_delay {*}$outside(core_clk) -max $late $controls
    set_input_delay {*}$outside(core_clk) -min 0 $controls
} else {
    # The layout leaves the test controls free, and both stay still while the clocks run, so each is bounded
    # from its pin as the resets are: timed against core_clk it would cross into every other domain.
    set_max_delay 600 -ignore_clock_latency -from $controls
    # Neither changes near a clock edge, so there is no hold check to keep.
    set_false_path -hold -from $controls
}

# Resets
foreach port {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 presetn} {
    # Resets assert asynchronously and are released through a synchronizer of their own domain, so the port
    # has no clock: bound its wires to the crossing budget. In shift mode test_mode bypasses the synchronizers,
    # and the same bound then times the port's paths into every synchronous reset of the domains it clears.
    set_max_delay 600 -ignore_clock_latency -from [get_ports $port]
    # The synchronizer that releases this reset takes the place of a hold check. In shift mode the resets
    # stand still while the clocks run, so the bypass paths have no hold check to keep.
    set_false_path -hold -from [get_ports $port]
}

# Crossings
foreach lane {0 1 2 3} {
    # Write pointers, lock and error levels cross to the core through two-stage synchronizers: each bit must
    # land within 600 ps of its launch.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Those synchronizers take the place of a hold check.
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Read pointers, the lane enable and the core's reset cross to the lane in the same way. The frame length
    # reaches most of these endpoints: it changes only while every lane is disabled, so it is bounded alike.
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # Those synchronizers take the place of a hold check.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}
# The register bus request and its held address and data cross to the core by a four-phase handshake.
set_max_delay 600 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The request's synchronizer takes the place of a hold check, and the held words are stable when sampled.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# The acknowledge and held read data cross back to the bus in the same way.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The acknowledge's synchronizer takes the place of a hold check, and the read data are stable when sampled.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
