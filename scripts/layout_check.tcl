# Database and timing for the layout checks

# Print the failure line and stop
proc check_fail {message} {
    puts "$::check_name: FAIL, $message"
    exit 1
}

# Read a limit from the environment
proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    } else {
        set value $default
    }
    if {![string is double -strict $value]} {
        check_fail "limit $name is not a number ($value)"
    }
    return $value
}

# Check the inputs
foreach name {PLATFORM_DIR LAYOUT_THREADS SDC_FILE CHECK_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
foreach path [list $::env(CHECK_DB) $::env(SDC_FILE)] {
    if {![file isfile $path]} {
        check_fail "cannot read $path"
    }
}

# Load the slow corner and the database
puts "$check_name: loading $::env(CHECK_DB)"
source flow/load.tcl
load_design $::env(CHECK_DB)
puts "$check_name: corner $corner, [llength [get_cells *]] instances"

# Largest load count on any net of a clock's network, through buffers, inverters and clock gates
proc clock_network_fanout {port} {
    set largest 0
    set seen [dict create]
    set nets [get_nets -quiet -of_objects [get_ports $port]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set largest [expr {max($largest, [llength $loads])}]
            foreach pin $loads {
                set cell [get_cells -of_objects $pin]
                set master [get_lib_cells -quiet -of_objects $cell]
                if {$master eq ""} {
                    continue
                }
                if {[get_property $master is_buffer] || [get_property $master is_inverter]
                    || [get_property $master is_clock_gate]} {
                    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
        set nets $next
    }
    return $largest
}

# Look for a built tree on each clock
# A clock net that drives more than this many pins is taken as one without a tree. The tree builder's leaves
# drive a few dozen at most, while an unbuilt clock drives thousands from its port.
set tree_fanout_limit 64
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
set clock_fanout [dict create]
set untreed {}
foreach port $clock_ports {
    if {[get_ports -quiet $port] eq ""} {
        check_fail "no clock port $port"
    }
    set fanout [clock_network_fanout $port]
    dict set clock_fanout $port $fanout
    if {$fanout > $tree_fanout_limit} {
        lappend untreed $port
    }
}
set clock_tree_built [expr {[llength $untreed] == 0}]
set clock_mode [expr {$clock_tree_built ? "propagated" : "ideal"}]
puts "$check_name: [expr {$clock_tree_built ? "clock trees built" : "no tree on $untreed"}], clocks $clock_mode"

# Read the constraints
load_constraints
foreach port $clock_ports {
    if {[get_clocks -quiet $port] eq ""} {
        check_fail "the constraints create no clock $port"
    }
}

# Choose the parasitics that the database supports
set routed 0
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]] > 0} {
        set guided 1
    }
}
if {$routed} {
    set parasitics "extracted from the routed wires"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # Pass the extraction through a SPEF file, since the timer only takes extracted wires that it reads back
    set spef_path [file join /tmp "${check_name}_[pid].spef"]
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
} elseif {$guided} {
    set parasitics "global route estimate"
    estimate_parasitics -global_routing
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}
puts "$check_name: parasitics $parasitics"

# Convert the timer's seconds to the constraints' time unit
set reference [get_clocks core_clk]
set time_scale [expr {[get_property $reference period] / [$reference period]}]

proc rising_edge {clock} {
    return [expr {[lindex [$clock waveform] 0] * $::time_scale}]
}
