# Gray pointer buses

set check_name "gray buses"
source scripts/layout_check.tcl

set bit_limit [limit GRAY_BIT_LIMIT 600]
set skew_limit [limit GRAY_SKEW_LIMIT 100]
set bus_width 6
set failures {}

# Find a bus's registers by name, one for each bit, clocked by the expected clock
proc bus_registers {bus pattern expression clock} {
    set registers [dict create]
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {![regexp $expression $name -> bit]} {
            continue
        }
        if {[dict exists $registers $bit]} {
            lappend ::failures "$bus bit $bit has two registers ($name)"
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} {
            lappend ::failures "$bus register $name has no single clock pin"
            continue
        }
        if {[get_full_name [get_property $clock_pin clocks]] ne $clock} {
            lappend ::failures "$bus register $name is not clocked by $clock"
        }
        dict set registers $bit [list $name $clock_pin]
    }
    for {set bit 0} {$bit < $::bus_width} {incr bit} {
        if {![dict exists $registers $bit]} {
            lappend ::failures "$bus bit $bit has no register matching $pattern"
        }
    }
    if {[dict size $registers] != $::bus_width} {
        lappend ::failures "$bus has [dict size $registers] registers, not $::bus_width"
    }
    return $registers
}

# List the eight buses
set buses {}
foreach lane {0 1 2 3} {
    set prefix "gen_lane\\\[$lane\\\]\\.u_buffer\\."
    lappend buses [list write$lane \
        "gen_lane?$lane?.u_buffer.write_gray*" "^${prefix}write_gray\\\[(\\d+)\\\]" lane_clk$lane \
        "gen_lane?$lane?.u_buffer.u_write_sync.stage1*" "^${prefix}u_write_sync\\.stage1\\\[(\\d+)\\\]" core_clk]
    lappend buses [list read$lane \
        "gen_lane?$lane?.u_buffer.read_gray*" "^${prefix}read_gray\\\[(\\d+)\\\]" core_clk \
        "gen_lane?$lane?.u_buffer.u_read_sync.stage1*" "^${prefix}u_read_sync\\.stage1\\\[(\\d+)\\\]" lane_clk$lane]
}

# Time each bit from the launch clock pin to the first synchronizer stage
set rows {}
set summaries {}
foreach bus $buses {
    lassign $bus name launch_pattern launch_expression launch_clock capture_pattern capture_expression capture_clock
    puts "$check_name: $name, $launch_clock to $capture_clock"
    set launches [bus_registers $name $launch_pattern $launch_expression $launch_clock]
    set captures [bus_registers $name $capture_pattern $capture_expression $capture_clock]
    set edge [rising_edge [get_clocks $launch_clock]]
    set propagated [get_property [get_clocks $launch_clock] is_propagated]

    set arrivals {}
    set worst_delay ""
    for {set bit 0} {$bit < $bus_width} {incr bit} {
        if {![dict exists $launches $bit] || ![dict exists $captures $bit]} {
            continue
        }
        lassign [dict get $launches $bit] launch_name clock_pin
        set capture_name [lindex [dict get $captures $bit] 0]
        set data_pin [get_pins -quiet -of_objects [get_cells $capture_name] -filter "name == D"]
        if {$data_pin eq ""} {
            lappend failures "$name bit $bit capture $capture_name has no D pin"
            continue
        }

        set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -unconstrained]
        if {[llength $ends] == 0} {
            lappend failures "$name bit $bit has no path from $launch_name to $capture_name"
            continue
        }
        set end [lindex $ends 0]
        if {![$end is_path_delay]} {
            lappend failures "$name bit $bit is not bounded by a maximum delay"
        }

        # Take the launch latency out of the arrival, as the maximum delay with -ignore_clock_latency does.
        # An ideal clock has none in the timer's paths, although the pin's own arrival shows the port's wire.
        set latency 0.0
        if {$propagated} {
            set latency [expr {[get_property $clock_pin arrival_max_rise] - $edge}]
        }
        set delay [expr {[get_property $end arrival] - $edge - [$end source_clk_latency] * $time_scale}]
        set arrival [expr {$latency + $delay}]
        lappend arrivals $arrival
        if {$worst_delay eq "" || $delay > $worst_delay} {
            set worst_delay $delay
        }
        set status [expr {$delay <= $bit_limit ? "pass" : "FAIL"}]
        if {$status ne "pass"} {
            lappend failures "$name bit $bit takes [format %.1f $delay] ps"
        }
        lappend rows [list $name $bit $latency $delay $arrival [expr {$bit_limit - $delay}] $status]
    }

    if {[llength $arrivals] != $bus_width} {
        lappend summaries [list $name - - - FAIL]
        continue
    }
    set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set status [expr {$skew <= $skew_limit && $worst_delay <= $bit_limit ? "pass" : "FAIL"}]
    if {$skew > $skew_limit} {
        lappend failures "$name skew [format %.1f $skew] ps"
    }
    lappend summaries [list $name $worst_delay $skew [expr {$skew_limit - $skew}] $status]
}

# Report the bits
puts ""
puts "Gray pointer bits at $corner, $clock_mode clocks, $parasitics, limit $bit_limit ps (times in ps)"
puts [format "%-7s %3s %9s %9s %9s %9s  %s" bus bit latency delay arrival slack result]
foreach row $rows {
    lassign $row name bit latency delay arrival slack status
    puts [format "%-7s %3d %9.1f %9.1f %9.1f %9.1f  %s" $name $bit $latency $delay $arrival $slack $status]
}

# Report the buses
puts ""
puts "Gray pointer buses, skew limit $skew_limit ps (times in ps)"
puts [format "%-7s %11s %9s %9s  %s" bus worst_delay skew slack result]
foreach summary $summaries {
    lassign $summary name worst_delay skew slack status
    if {$worst_delay eq "-"} {
        puts [format "%-7s %11s %9s %9s  %s" $name - - - $status]
    } else {
        puts [format "%-7s %11.1f %9.1f %9.1f  %s" $name $worst_delay $skew $slack $status]
    }
}
puts ""

if {[llength $summaries] != 8} {
    lappend failures "[llength $summaries] buses checked, not 8"
}
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "$check_name: $failure"
    }
    check_fail "[llength $failures] faults"
}
puts "$check_name: PASS, 8 buses of $bus_width bits within $bit_limit ps and $skew_limit ps of skew"
