# Clock insertion and skew at one corner

set check_name "clock corners"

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
foreach name {PLATFORM_DIR LAYOUT_THREADS SDC_FILE CHECK_DB CLOCK_CORNER CLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        check_fail "$name is not set"
    }
}
foreach path [list $::env(CHECK_DB) $::env(SDC_FILE) $::env(CLOCK_SPEF)] {
    if {![file isfile $path] || ![file readable $path]} {
        check_fail "cannot read $path"
    }
}
set clock_corner $::env(CLOCK_CORNER)
if {$clock_corner ni {SS TT FF}} {
    check_fail "corner $clock_corner is not SS, TT or FF"
}
set insertion_limit [limit CLOCK_INSERTION_LIMIT 380]
set skew_limit [limit CLOCK_SKEW_LIMIT 60]
set limit_corner SS
set untargeted {pclk}
set failures {}

# Read the corner's libraries and the database
# Each session reads one corner alone, because a pin's arrival properties take the worst over every corner.
# The layout stages' loader knows SS and FF only, so the libraries are read here.
# Settings: the release's, or those of the level in the folder that FLOW_SETTINGS names
set ::settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings"}]
source $::settings/design.tcl
set_thread_count $::env(LAYOUT_THREADS)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach lib [corner_libraries $clock_corner] { read_liberty $lib }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
set corner_libs [get_libs -quiet *_${clock_corner}_*]
if {[llength $corner_libs] != [llength [corner_libraries $clock_corner]]} {
    check_fail "read [llength $corner_libs] cell libraries of $clock_corner, not [llength [corner_libraries $clock_corner]]"
}
puts "$check_name: loading $::env(CHECK_DB) at $clock_corner"
read_db $::env(CHECK_DB)

# Read the extracted wires and the constraints
# Read the wires again after the constraints, because the nets' models that the constraints' mean arrival
# queries build are kept, and a load set after them would not reach those nets otherwise.
set ::clock_tree_built 1
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    check_fail "cannot read $::env(CLOCK_SPEF): $message"
}
read_sdc $::env(SDC_FILE)
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    check_fail "cannot read $::env(CLOCK_SPEF): $message"
}
puts "$check_name: parasitics $::env(CLOCK_SPEF)"

set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
foreach port $clock_ports {
    if {[get_ports -quiet $port] eq ""} {
        check_fail "no clock port $port"
    }
    if {[get_clocks -quiet $port] eq ""} {
        check_fail "the constraints create no clock $port"
    }
}
set reference [get_clocks core_clk]
set time_scale [expr {[get_property $reference period] / [$reference period]}]

# List the drivers that the parasitics leave bare
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_count]} {
    check_fail "cannot read the parasitic annotation report"
}
set bare [dict create]
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set bare $name 1
    }
}
puts "$check_name: $bare_count drivers without parasitics"

# Walk each clock network through buffers, inverters and clock gates
proc clock_network {port} {
    set largest 0
    set seen [dict create]
    set drivers [list [get_ports $port]]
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
                        lappend drivers $output
                        lappend next {*}[get_nets -quiet -of_objects $output]
                    }
                }
            }
        }
        set nets $next
    }
    return [list $largest [dict size $seen] $drivers]
}

# Stop on a clock without a tree or without wires
# A clock net that drives more than 64 pins is taken as one without a tree, as in the clock tree check.
foreach port $clock_ports {
    lassign [clock_network $port] fanout net_count drivers
    if {$fanout > 64} {
        check_fail "no clock tree on $port (a net of it drives $fanout pins)"
    }
    set unannotated 0
    foreach driver $drivers {
        if {[dict exists $bare [get_full_name $driver]]} {
            incr unannotated
        }
    }
    if {$unannotated > 0} {
        lappend failures "$port has $unannotated of its $net_count nets without parasitics"
    }
    puts "$check_name: $port, $net_count nets, largest fanout $fanout"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "$check_name: $failure"
    }
    check_fail "the parasitics do not cover the clock trees"
}

# Collect the memory and clock gate clock pins
proc clock_input_pins {filters} {
    set pins {}
    foreach master [get_lib_cells */*] {
        if {![tcl::mathop::+ {*}[lmap filter $filters { get_property $master $filter }]]} {
            continue
        }
        foreach cell [get_cells -quiet -filter "ref_name == [get_property $master name]" *] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin clocks] ne ""} {
                    lappend pins $pin
                }
            }
        }
    }
    return $pins
}
set memory_pins [clock_input_pins {is_memory is_macro}]
set gate_pins [clock_input_pins is_clock_gate]
puts "$check_name: [llength $memory_pins] memory clock pins, [llength $gate_pins] clock gate pins"

# Read a pin's early and late latency of one edge
proc latency {pin edge offset} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            lappend ::failures "[get_full_name $pin] has no $edge arrival"
            return {}
        }
    }
    return [list [expr {$early - $offset}] [expr {$late - $offset}]]
}

# Sum up one group of sinks
proc summary {latencies} {
    set early [lmap {name times} $latencies { lindex $times 0 }]
    set late [lmap {name times} $latencies { lindex $times 1 }]
    set middle [lmap {name times} $latencies { expr {([lindex $times 0] + [lindex $times 1]) / 2} }]
    set count [llength $late]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    return [list $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] $late_min $late_max \
        [expr {$late_max - $late_min}] [expr {[tcl::mathop::+ {*}$middle] / $count}] \
        [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]
}

# Measure every sink of each clock
set rows {}
set extremes {}
set roots {}
foreach port $clock_ports {
    set clock [get_clocks $port]
    set rise_edge [expr {[lindex [$clock waveform] 0] * $time_scale}]
    set fall_edge [expr {[lindex [$clock waveform] 1] * $time_scale}]

    set registers {}
    foreach edge {rise fall} offset [list $rise_edge $fall_edge] {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $master is_macro] || [get_property $master is_memory]
                || [get_property $master is_clock_gate]} {
                continue
            }
            set times [latency $pin $edge $offset]
            if {$times ne ""} {
                lappend registers [get_full_name $pin] $times
            }
        }
    }
    set memories {}
    foreach pin $memory_pins {
        if {$port in [get_full_name [get_property $pin clocks]]} {
            set times [latency $pin rise $rise_edge]
            if {$times ne ""} {
                lappend memories [get_full_name $pin] $times
            }
        }
    }
    set gates {}
    foreach pin $gate_pins {
        if {$port in [get_full_name [get_property $pin clocks]]} {
            set times [latency $pin rise $rise_edge]
            if {$times ne ""} {
                lappend gates [get_full_name $pin] $times
            }
        }
    }
    puts "$check_name: $port, [expr {[llength $registers] / 2}] registers, [expr {[llength $memories] / 2}]\
memory pins, [expr {[llength $gates] / 2}] clock gates"
    if {[llength $registers] == 0} {
        lappend failures "$port reaches no register"
        continue
    }

    # Time the port's driver model and the root's input
    set root [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
    if {[llength $root] == 1} {
        set root_times [latency $root rise $rise_edge]
        lappend roots [list $port [get_full_name $root] {*}$root_times]
    }

    set sinks [concat $registers $memories]
    foreach {group latencies} [list registers $registers memories $memories all $sinks gates $gates] {
        if {[llength $latencies] == 0} {
            continue
        }
        lassign [summary $latencies] count early_min early_max late_min late_max late_skew middle_mean middle_skew
        set status report
        if {$group eq "all" && $clock_corner eq $limit_corner && $port ni $untargeted} {
            set status pass
            if {$late_max > $insertion_limit} {
                set status FAIL
                lappend failures "$port insertion [format %.1f $late_max] ps"
            }
            if {$late_skew > $skew_limit} {
                set status FAIL
                lappend failures "$port skew [format %.1f $late_skew] ps"
            }
        }
        lappend rows [list $port $group $count $early_min $early_max $late_min $late_max $late_skew \
            $middle_mean $middle_skew $status]
    }
    set ranked [lsort -real -stride 2 -index {1 1} $sinks]
    lappend extremes [list $port {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]]
}

# Report the clocks
puts ""
puts "Clock latency at $clock_corner with the constraints' derates, extracted wires, from each clock's edge at its port,\
limits $insertion_limit ps and $skew_limit ps of skew at $limit_corner (times in ps)"
puts [format "%-10s %-9s %6s %9s %9s %9s %9s %9s %9s %9s  %s" clock sinks pins early_min early_max \
    late_min late_max late_skew mid_mean mid_skew result]
foreach row $rows {
    puts [format "%-10s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" {*}$row]
}

# Report the roots and the first and last sinks
puts ""
puts "Tree roots, early and late (times in ps)"
foreach entry $roots {
    lassign $entry port name early late
    puts [format "%-10s %-36s %7.1f %7.1f" $port $name $early $late]
}
puts ""
puts "Earliest and latest sink, late arrival (times in ps)"
foreach extreme $extremes {
    lassign $extreme port first first_times last last_times
    puts [format "%-10s %7.1f %s" $port [lindex $first_times 1] $first]
    puts [format "%-10s %7.1f %s" $port [lindex $last_times 1] $last]
}
puts ""

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "$check_name: $failure"
    }
    check_fail "[llength $failures] faults at $clock_corner"
}
if {$clock_corner eq $limit_corner} {
    puts "$check_name: PASS at $clock_corner, insertion within $insertion_limit ps and skew within $skew_limit ps"
} else {
    puts "$check_name: PASS at $clock_corner, every clock measured"
}
