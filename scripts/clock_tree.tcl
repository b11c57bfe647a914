# Clock tree insertion, skew and bank duty cycle

set check_name "clock tree"
source scripts/layout_check.tcl

set insertion_limit [limit CLOCK_INSERTION_LIMIT 380]
set skew_limit [limit CLOCK_SKEW_LIMIT 60]
set duty_limit [limit CLOCK_DUTY_LOSS_LIMIT 37]
set pulse_limit [limit CLOCK_PULSE_WIDTH_LIMIT 333]
set gate_limits [dict create]
foreach {name key} {CLOCK_GATE_WIDTH_LIMIT width CLOCK_GATE_LOSS_LIMIT loss} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        dict set gate_limits $key [limit $name 0]
    }
}
set untargeted {pclk}
set failures {}

# Stop on a database without a tree
if {!$clock_tree_built} {
    puts ""
    puts [format "%-10s %15s" clock largest_fanout]
    foreach port $clock_ports {
        puts [format "%-10s %15d" $port [dict get $clock_fanout $port]]
    }
    puts ""
    check_fail "no clock tree on $untreed (a clock net drives more than $tree_fanout_limit pins)"
}

# Collect the memory clock pins
set memory_pins {}
foreach master [get_lib_cells */*] {
    if {![get_property $master is_memory] && ![get_property $master is_macro]} {
        continue
    }
    foreach cell [get_cells -quiet -filter "ref_name == [get_property $master name]" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin clocks] ne ""} {
                lappend memory_pins $pin
            }
        }
    }
}
puts "$check_name: [llength $memory_pins] memory clock pins"

# Measure the insertion delay at every register and memory clock pin
set summaries {}
foreach port $clock_ports {
    set clock [get_clocks $port]
    set rise_edge [rising_edge $clock]
    set fall_edge [expr {[lindex [$clock waveform] 1] * $time_scale}]
    set latencies [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set latencies [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
    }
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        dict set latencies [get_full_name $pin] [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
    }
    set memories 0
    foreach pin $memory_pins {
        if {$port in [get_full_name [get_property $pin clocks]]} {
            dict set latencies [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
            incr memories
        }
    }
    set count [dict size $latencies]
    puts "$check_name: $port, $count clock pins, $memories of them on memories"
    if {$count == 0} {
        lappend failures "$port reaches no clock pin"
        lappend summaries [list $port 0 0 - - - - FAIL]
        continue
    }

    set values [dict values $latencies]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set skew [expr {$maximum - $minimum}]
    if {$port in $untargeted} {
        set status "report"
    } elseif {$maximum <= $insertion_limit && $skew <= $skew_limit} {
        set status "pass"
    } else {
        set status "FAIL"
        if {$maximum > $insertion_limit} {
            set worst [lindex [lsort -real -stride 2 -index 1 -decreasing $latencies] 0]
            lappend failures "$port insertion [format %.1f $maximum] ps at $worst"
        }
        if {$skew > $skew_limit} {
            lappend failures "$port skew [format %.1f $skew] ps"
        }
    }
    lappend summaries [list $port $count $memories $minimum $maximum $mean $skew $status]
}

# Read the timer's pulse width checks
# Take every pin's worst phase from one plain report, because the timer offers no per-pin query for them.
close [file tempfile report_path pulse_width.txt]
report_check_types -min_pulse_width -max_count 1000000 > $report_path
set report_channel [open $report_path]
set pulse_widths [dict create]
set phase_widths [dict create]
foreach line [split [read $report_channel] "\n"] {
    if {![regexp {^(\S+) \((high|low)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> pin phase required actual slack]} {
        continue
    }
    dict set phase_widths $pin $phase $actual
    if {![dict exists $pulse_widths $pin] || $actual < [lindex [dict get $pulse_widths $pin] 1]} {
        dict set pulse_widths $pin [list $phase $actual]
    }
}
close $report_channel
file delete $report_path

# Find the template bank clock pins
set bank_pins [dict create]
set engines [dict create]
foreach pin $memory_pins {
    set name [get_full_name $pin]
    if {[regexp {^gen_engine\[(\d+)\]\..*u_bank\.u_macro/(rclk|wclk)$} $name -> engine]} {
        dict set bank_pins $name $pin
        dict incr engines $engine
    }
}
if {[dict size $engines] == 0} {
    lappend failures "no template bank clock pins (gen_engine\[*\]...u_bank.u_macro/rclk, wclk)"
}
dict for {engine count} $engines {
    if {$count != 8} {
        lappend failures "engine $engine has $count bank clock pins, not 8"
    }
}

# Measure the duty-cycle loss and pulse width at each bank
# A positive loss shortens the high phase and a negative one the low phase, and both phases need the same
# width, so the budget bounds its size either way.
set core_clock [get_clocks core_clk]
set rise_edge [rising_edge $core_clock]
set fall_edge [expr {[lindex [$core_clock waveform] 1] * $time_scale}]
set bank_rows {}
foreach name [lsort -dictionary [dict keys $bank_pins]] {
    set pin [dict get $bank_pins $name]
    set rise [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
    set fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
    set loss [expr {$rise - $fall}]
    set status [expr {abs($loss) <= $duty_limit ? "pass" : "FAIL"}]
    if {$status ne "pass"} {
        lappend failures "$name duty-cycle loss [format %.1f $loss] ps"
    }
    if {![dict exists $pulse_widths $name]} {
        lappend failures "$name has no pulse width check"
        lappend bank_rows [list $name $rise $fall $loss - - - FAIL]
        continue
    }
    lassign [dict get $pulse_widths $name] phase width
    set slack [expr {$width - $pulse_limit}]
    if {$slack < 0} {
        set status "FAIL"
        lappend failures "$name $phase phase [format %.1f $width] ps"
    }
    lappend bank_rows [list $name $rise $fall $loss $phase $width $slack $status]
}

# Bound the width at each engine gate and the width lost from the gate to its banks, when asked
# The two bounds split the bank pins' limit at the gate's clock pin, where the timer has a check of its own, so
# that a fault shows whether it lies before the gate or after it. Each bank pin is held in the phase in which it is
# worst, and the gate in the phase that becomes it.
proc engine_gate_pin {pin} {
    set inverters 0
    for {set level 0} {$level < 40} {incr level} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {$driver eq ""} {
            return {}
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_inputs [lmap input $inputs { expr {[get_property $input clocks] ne "" ? $input : [continue]} }]
        if {[llength $clock_inputs] != 1} {
            return {}
        }
        set pin [lindex $clock_inputs 0]
        if {[get_property $master is_clock_gate]} {
            return [list [get_full_name $pin] $inverters]
        }
        if {[get_property $master is_inverter]} {
            incr inverters
        }
    }
    return {}
}

set gate_rows {}
if {[dict size $gate_limits] > 0} {
    foreach row $bank_rows {
        lassign $row name rise fall loss phase width
        if {$width eq "-"} {
            continue
        }
        set gate [engine_gate_pin [get_pins $name]]
        if {$gate eq ""} {
            lappend failures "$name has no engine gate on its clock path"
            continue
        }
        lassign $gate gate_pin inverters
        set gate_phase [expr {$inverters % 2 ? ($phase eq "high" ? "low" : "high") : $phase}]
        if {![dict exists $phase_widths $gate_pin $gate_phase]} {
            lappend failures "$gate_pin has no $gate_phase pulse width check"
            continue
        }
        set gate_width [dict get $phase_widths $gate_pin $gate_phase]
        set gate_loss [expr {$gate_width - $width}]
        set status "pass"
        if {[dict exists $gate_limits width] && $gate_width < [dict get $gate_limits width]} {
            set status "FAIL"
            set failure "$gate_pin $gate_phase phase [format %.1f $gate_width] ps"
            if {$failure ni $failures} {
                lappend failures $failure
            }
        }
        if {[dict exists $gate_limits loss] && $gate_loss > [dict get $gate_limits loss]} {
            set status "FAIL"
            lappend failures "$name loses [format %.1f $gate_loss] ps after $gate_pin"
        }
        lappend gate_rows [list $name $gate_pin $phase $gate_width $width $gate_loss $status]
    }
}

# Report the clocks
puts ""
puts "Clock insertion delay at $corner, $parasitics, limits $insertion_limit ps and $skew_limit ps of skew (times in ps)"
puts [format "%-10s %6s %8s %7s %9s %9s %9s %9s  %s" clock pins memories fanout minimum maximum mean skew result]
foreach summary $summaries {
    lassign $summary port count memories minimum maximum mean skew status
    set fanout [dict get $clock_fanout $port]
    if {$minimum eq "-"} {
        puts [format "%-10s %6d %8d %7d %9s %9s %9s %9s  %s" $port $count $memories $fanout - - - - $status]
    } else {
        puts [format "%-10s %6d %8d %7d %9.1f %9.1f %9.1f %9.1f  %s" $port $count $memories $fanout \
            $minimum $maximum $mean $skew $status]
    }
}

# Report the banks
puts ""
puts "Template bank clock pins, duty-cycle loss limit $duty_limit ps, pulse width limit $pulse_limit ps (times in ps)"
puts [format "%-52s %8s %8s %7s %6s %7s %7s  %s" pin rise fall loss phase width slack result]
foreach row $bank_rows {
    lassign $row name rise fall loss phase width slack status
    if {$width eq "-"} {
        puts [format "%-52s %8.1f %8.1f %7.1f %6s %7s %7s  %s" $name $rise $fall $loss - - - $status]
    } else {
        puts [format "%-52s %8.1f %8.1f %7.1f %6s %7.1f %7.1f  %s" $name $rise $fall $loss $phase $width $slack $status]
    }
}
puts ""

if {[dict size $gate_limits] > 0} {
    set bounds {}
    if {[dict exists $gate_limits width]} {
        lappend bounds "gate width at least [dict get $gate_limits width] ps"
    }
    if {[dict exists $gate_limits loss]} {
        lappend bounds "loss after the gate at most [dict get $gate_limits loss] ps"
    }
    puts "Template bank clock pins after their engine gates, [join $bounds {, }] (times in ps)"
    puts [format "%-52s %-46s %6s %7s %7s %7s  %s" pin gate phase gate bank loss result]
    foreach row $gate_rows {
        lassign $row name gate_pin phase gate_width width gate_loss status
        puts [format "%-52s %-46s %6s %7.1f %7.1f %7.1f  %s" $name $gate_pin $phase $gate_width $width $gate_loss $status]
    }
    puts ""
}

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "$check_name: $failure"
    }
    check_fail "[llength $failures] faults"
}
if {[dict size $gate_limits] > 0} {
    puts "$check_name: [llength $gate_rows] bank clock pins within the bounds at and after their engine gates"
}
puts "$check_name: PASS, insertion within $insertion_limit ps, skew within $skew_limit ps, [llength $bank_rows] bank\
clock pins within $duty_limit ps of loss and $pulse_limit ps of pulse width"
