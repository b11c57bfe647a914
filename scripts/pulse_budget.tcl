# Pulse-width budget of the core tree

set check_name "pulse budget"
source scripts/layout_check.tcl

# Take the budget rows from the environment, the specification's by default
set budget_limits [dict create \
    root [limit PULSE_BUDGET_ROOT 10] \
    trunk [limit PULSE_BUDGET_TRUNK 10] \
    gate [limit PULSE_BUDGET_GATE 3] \
    leaf [limit PULSE_BUDGET_LEAF 10]]
set row_names {
    root  "port driver model to the root inverter"
    trunk "trunk and branches to the engine gate"
    gate  "engine gate"
    leaf  "levels after the gate and the leaf"
}
set failures {}

if {!$clock_tree_built} {
    check_fail "no clock tree on $untreed"
}
if {$parasitics ne "placement estimate"} {
    check_fail "the probes need placement estimates, and this database has $parasitics"
}

# Read the timer's pulse width checks, both phases of each pin
proc pulse_widths {{net ""}} {
    set scope [expr {$net eq "" ? {} : [list -net [get_nets $net]]}]
    close [file tempfile report_path pulse_width.txt]
    report_check_types -min_pulse_width {*}$scope -max_count 1000000 -digits 3 > $report_path
    set channel [open $report_path]
    set widths [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\S+) \((high|low)\)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+} $line -> pin phase actual]} {
            dict set widths $pin $phase $actual
        }
    }
    close $channel
    file delete $report_path
    return $widths
}

# Read the four arrivals at a pin
proc arrivals {pin_name} {
    set pin [get_pins $pin_name]
    set values [dict create]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            lappend ::failures "$pin_name has no $property"
            set value 0
        }
        dict set values $property $value
    }
    return $values
}

# Find the template bank clock pins
set bank_pins {}
set memory_cells [get_cells -quiet -filter "ref_name =~ fake*" *]
foreach pin [get_pins -quiet -of_objects $memory_cells -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[regexp {^gen_engine\[(\d+)\]\..*u_bank\.u_macro/(rclk|wclk)$} $name]} {
        lappend bank_pins $name
    }
}
set bank_pins [lsort -dictionary $bank_pins]
puts "$check_name: [llength $bank_pins] bank clock pins"
if {[llength $bank_pins] == 0} {
    check_fail "no template bank clock pins"
}

# Trace a clock pin back to its port
# A stage is a cell and the net that it drives, measured at the next cell's clock pin or at the bank pin. The port
# stage is the driver model and the net to the root, measured at the root's input. Each stage is {kind cell
# reference pin net}.
proc clock_stages {sink} {
    set stages {}
    set pin [get_pins $sink]
    while {[llength $stages] < 40} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            if {$port eq ""} {
                lappend ::failures "$sink: [get_full_name $net] has no driver"
                return {}
            }
            return [linsert $stages 0 [list port [get_full_name $port] - [get_full_name $pin] [get_full_name $net]]]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_clock_gate]} {
            set kind gate
        } elseif {[get_property $master is_inverter]} {
            set kind inverter
        } else {
            set kind buffer
        }
        set stages [linsert $stages 0 [list $kind [get_full_name $cell] [get_property $cell ref_name] \
            [get_full_name $pin] [get_full_name $net]]]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_inputs [lmap input $inputs { expr {[get_property $input clocks] ne "" ? $input : [continue]} }]
        if {[llength $clock_inputs] != 1} {
            lappend ::failures "$sink: [get_full_name $cell] has [llength $clock_inputs] clock inputs"
            return {}
        }
        set pin [lindex $clock_inputs 0]
    }
    lappend ::failures "$sink: no port within 40 stages"
    return {}
}

# Trace every bank pin and sort its stages into the budget's rows
set paths [dict create]
foreach sink $bank_pins {
    set stages [clock_stages $sink]
    if {$stages eq ""} {
        continue
    }
    # The root row runs from the port to the root inverter, through a buffer at the pin where there is one
    set kinds [lmap stage $stages { lindex $stage 0 }]
    set root_end [lsearch -exact $kinds inverter]
    set rows {}
    set gates 0
    foreach kind $kinds {
        if {[llength $rows] <= $root_end} {
            lappend rows root
        } elseif {$kind eq "gate"} {
            lappend rows gate
            incr gates
        } else {
            lappend rows [expr {$gates ? "leaf" : "trunk"}]
        }
    }
    if {$gates != 1 || $root_end < 1 || $root_end > 2 || [lsearch -exact [lrange $kinds 1 $root_end-1] gate] >= 0} {
        lappend failures "$sink: $gates engine gates, and [lrange $kinds 1 2] at the root"
        continue
    }
    dict set paths $sink [list $stages $rows]
}
puts "$check_name: traced [dict size $paths] clock paths"

# Hold every engine gate open when asked
# The gate's Liberty model has a falling arc for an open and one for a closed gate, and the timer credits less of
# the derates past the gate while both can apply. Holding the enable at 1 shows what that costs.
if {[info exists ::env(PULSE_GATES_OPEN)] && $::env(PULSE_GATES_OPEN) eq "1"} {
    set enables {}
    dict for {sink path} $paths {
        foreach stage [lindex $path 0] {
            if {[lindex $stage 0] eq "gate"} {
                set enable [get_pins -quiet "[lindex $stage 1]/ENA"]
                if {$enable eq ""} {
                    check_fail "engine gate [lindex $stage 1] has no ENA pin"
                }
                lappend enables [get_full_name $enable]
            }
        }
    }
    set enables [lsort -unique $enables]
    set_case_analysis 1 [get_pins $enables]
    puts "$check_name: [llength $enables] engine gates held open"
}

# Take the bank pins' widths, then again on the wire values that the probes need
# The wire estimate takes a clock net that gains a pin for a signal net, so signal nets get the clock wires'
# values while the probes are measured. Signal nets carry no clock, so the bank pins' widths should not move.
set check_widths [pulse_widths]
set_wire_rc -signal -layer M5
estimate_parasitics -placement
set sink_widths [pulse_widths]
set wire_shift 0
foreach sink $bank_pins {
    foreach phase {high low} {
        if {![dict exists $check_widths $sink $phase] || ![dict exists $sink_widths $sink $phase]} {
            lappend failures "$sink has no $phase pulse width check"
            continue
        }
        set shift [expr {abs([dict get $sink_widths $sink $phase] - [dict get $check_widths $sink $phase])}]
        set wire_shift [expr {max($wire_shift, $shift)}]
    }
}
puts "$check_name: the bank pins' widths moved by [format %.2f $wire_shift] ps at most on those wire values"
if {$wire_shift > 0.1} {
    lappend failures "the clock wire values on signal nets moved a bank pin's width by [format %.2f $wire_shift] ps"
}

# List the pins to probe
set probe_nets [dict create]
set measured_pins {}
dict for {sink path} $paths {
    foreach stage [lindex $path 0] {
        lassign $stage kind cell reference pin net
        if {$pin ni $measured_pins} {
            lappend measured_pins $pin
        }
        if {![dict exists $probe_nets $pin]} {
            dict set probe_nets $pin [list $net pulse_probe_[dict size $probe_nets]/CLK]
        }
    }
}
puts "$check_name: [dict size $probe_nets] pins to probe"

# Read the arrivals at every measured pin, with no probe in
set derated [dict create]
foreach pin $measured_pins {
    dict set derated $pin [arrivals $pin]
}

# Probe each pin in turn
# The timer checks pulse width only at register and memory clock pins, so a small flop's clock pin, put on the
# pin's net at the pin, stands in for it. Its width gives the timer's credit for reconvergent pessimism there, and
# the arrivals come from the pin without the probe, so that the probe's load (0.5 fF) stays out of the figures.
# The engine gates' clock pins and the bank pins have checks of their own, and are probed too, to compare the
# probe's credit with the timer's.
set block [ord::get_db_block]
set probe_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
if {$probe_master eq "NULL"} {
    check_fail "no DFFHQNx1_ASAP7_75t_L for the probes"
}
set probes [dict create]
dict for {pin probe_entry} $probe_nets {
    lassign $probe_entry net probe_pin
    set probe [odb::dbInst_create $block $probe_master [lindex [split $probe_pin /] 0]]
    [$probe findITerm CLK] connect [$block findNet $net]
    lassign [[$block findITerm $pin] getAvgXY] found x y
    lassign [[$probe findITerm CLK] getAvgXY] found offset_x offset_y
    $probe setLocation [expr {$x - $offset_x}] [expr {$y - $offset_y}]
    $probe setPlacementStatus PLACED
    estimate_parasitics -placement
    set widths [pulse_widths $net]
    foreach phase {high low} {
        if {![dict exists $widths $probe_pin $phase]} {
            lappend failures "the probe at $pin has no $phase pulse width check"
            dict set widths $probe_pin $phase 0
        }
    }
    dict set probes $pin [dict create arrivals [arrivals $probe_pin] widths [dict get $widths $probe_pin] \
        moved [arrivals $pin]]
    odb::dbInst_destroy $probe
    estimate_parasitics -placement
}
set after_widths [pulse_widths]
set residue 0
foreach sink $bank_pins {
    foreach phase {high low} {
        set shift [expr {abs([dict get $after_widths $sink $phase] - [dict get $sink_widths $sink $phase])}]
        set residue [expr {max($residue, $shift)}]
    }
}
if {$residue > 0.01} {
    lappend failures "the bank pins' widths moved by [format %.2f $residue] ps once the probes were out"
}
puts "$check_name: probed with the constraints' derates"

# Time again without derates
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set nominal [dict create]
foreach pin $measured_pins {
    dict set nominal $pin [arrivals $pin]
}
puts "$check_name: timed without derates"

set clock [get_clocks core_clk]
set period [get_property $clock period]
set edges [dict create rise [rising_edge $clock] fall [expr {[lindex [$clock waveform] 1] * $time_scale}]]
set opposite [dict create rise fall fall rise high low low high]

# Latencies of one phase of a pin: the half cycle, the late opening and closing edges and the early closing edge
proc phase_terms {values phase inverted} {
    global edges opposite period
    set open [expr {$phase eq "high" ? "rise" : "fall"}]
    set close [dict get $opposite $open]
    set open_edge [dict get $edges [expr {$inverted ? [dict get $opposite $open] : $open}]]
    set close_edge [dict get $edges [expr {$inverted ? [dict get $opposite $close] : $close}]]
    return [dict create \
        base [expr {fmod($close_edge - $open_edge + $period, $period)}] \
        late_open [expr {[dict get $values arrival_max_$open] - $open_edge}] \
        late_close [expr {[dict get $values arrival_max_$close] - $close_edge}] \
        early_close [expr {[dict get $values arrival_min_$close] - $close_edge}]]
}

# Split the width of one phase of a pin
# The width is the half cycle, less the late arrival of the opening edge after that of the closing edge, less the
# spread between the late and early arrival of the closing edge, plus the timer's credit for reconvergent
# pessimism. The spread that remains without derates comes from the early and late pin capacitance and the slews
# that follow from it, and the rest, less the credit, is what the derates cost.
proc split_width {pin phase inverted} {
    global derated nominal probes sink_widths
    set terms [phase_terms [dict get $derated $pin] $phase $inverted]
    dict with terms {}
    set probe [dict get $probes $pin]
    set probe_terms [phase_terms [dict get $probe arrivals] $phase $inverted]
    set credit [expr {[dict get $probe widths $phase] - ([dict get $probe_terms base] \
        + [dict get $probe_terms early_close] - [dict get $probe_terms late_open])}]
    set moved_terms [phase_terms [dict get $probe moved] $phase $inverted]
    set bias [expr {([dict get $moved_terms early_close] - [dict get $moved_terms late_open]) \
        - ($early_close - $late_open)}]
    if {[dict exists $sink_widths $pin $phase]} {
        set probe_credit $credit
        set credit [expr {[dict get $sink_widths $pin $phase] - ($base + $early_close - $late_open)}]
        set ::credit_error [expr {max($::credit_error, abs($credit - $probe_credit))}]
    }
    set nominal_terms [phase_terms [dict get $nominal $pin] $phase $inverted]
    set capacitance [expr {[dict get $nominal_terms late_close] - [dict get $nominal_terms early_close]}]
    return [dict create width [expr {$base + $early_close - $late_open + $credit}] base $base \
        duty [expr {$late_open - $late_close}] capacitance $capacitance \
        ocv [expr {$late_close - $early_close - $capacitance - $credit}] credit $credit bias $bias]
}

# Measure each path stage by stage, in the phase in which the bank pin is worst
set results [dict create]
set probe_bias 0
set credit_error 0
dict for {sink path} $paths {
    lassign $path stages rows
    set inverters [llength [lsearch -all -index 0 $stages inverter]]
    set worst_phase [expr {[dict get $check_widths $sink high] <= [dict get $check_widths $sink low] ? "high" : "low"}]
    set lines {}
    set before_pin 0
    set previous {}
    set sums [dict create root {0 0 0 0} trunk {0 0 0 0} gate {0 0 0 0} leaf {0 0 0 0}]
    foreach stage $stages row $rows {
        lassign $stage kind cell reference pin net
        if {$kind eq "inverter"} {
            incr before_pin
        }
        set inverted [expr {$before_pin % 2}]
        set after_pin [expr {($inverters - $before_pin) % 2}]
        set widths [dict create]
        foreach phase {high low} {
            set pin_phase [expr {$after_pin ? [dict get $opposite $phase] : $phase}]
            dict set widths $phase [split_width $pin $pin_phase $inverted]
        }
        set this [dict get $widths $worst_phase]
        set probe_bias [expr {max($probe_bias, abs([dict get $this bias]))}]
        if {$previous eq ""} {
            set previous [dict create width [dict get $this base] duty 0 capacitance 0 ocv 0]
        }
        set parts {}
        foreach part {width duty capacitance ocv} {
            lappend parts [expr {[dict get $previous $part] - [dict get $this $part]}]
        }
        lassign $parts loss duty capacitance ocv
        set parts [list $loss [expr {-$duty}] [expr {-$capacitance}] [expr {-$ocv}]]
        dict set sums $row [lmap sum [dict get $sums $row] part $parts { expr {$sum + $part} }]

        set values [dict get $derated $pin]
        set rise_edge [dict get $edges [expr {$inverted ? "fall" : "rise"}]]
        set fall_edge [dict get $edges [expr {$inverted ? "rise" : "fall"}]]
        lappend lines [list $row $kind $cell $reference $pin \
            [expr {[dict get $values arrival_max_rise] - $rise_edge}] \
            [expr {[dict get $values arrival_max_fall] - $fall_edge}] \
            [dict get $widths high width] [dict get $widths low width] {*}$parts [dict get $this credit]]
        set previous $this
    }
    dict set results $sink [dict create phase $worst_phase width [dict get $check_widths $sink $worst_phase] \
        lines $lines sums $sums]
}
puts "$check_name: a probe's own load moved the width at its pin by [format %.2f $probe_bias] ps at most"
puts "$check_name: the probes' credit is within [format %.3f $credit_error] ps of the timer's own at the gate and\
    bank pins"
if {$credit_error > 0.1} {
    lappend failures "a probe's credit is [format %.3f $credit_error] ps from the timer's own at a gate or bank pin"
}

# Report each pin stage by stage
# Loss is the width lost in the stage, in the bank pin's worst phase, and the three columns after it split it into
# the late rise-minus-fall, the early and late capacitance, and the derates less the credit.
dict for {sink result} $results {
    puts ""
    puts "$sink, [dict get $result phase] phase [format %.1f [dict get $result width]] ps (widths in the bank\
        pin's phases, times in ps)"
    puts [format "%-5s %-24s %-12s %-32s %6s %6s %7s %7s %6s %6s %6s %6s %6s" \
        row cell reference "measured at" rise fall high low loss r-f cap ocv credit]
    foreach line [dict get $result lines] {
        lassign $line row kind cell reference pin rise fall high low loss duty capacitance ocv credit
        set reference [expr {$kind eq "port" ? "port" : [regsub {_ASAP7_75t_[LR]$} $reference ""]}]
        puts [format "%-5s %-24s %-12s %-32s %6.1f %6.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f" \
            $row [string range $cell end-23 end] $reference [string range $pin end-31 end] $rise $fall $high $low \
            $loss $duty $capacitance $ocv $credit]
    }
}

# Sum the rows for every pin
puts ""
puts "Width lost in each row, worst phase of each bank pin (ps), as loss = rise-minus-fall + capacitance + derates"
puts [format "%-52s %5s %7s %18s %18s %18s %18s" pin phase width root trunk gate leaf]
set worst_loss [dict create]
set worst_duty [dict create]
set worst_engine [dict create]
dict for {sink result} $results {
    set cells {}
    dict for {row sum} [dict get $result sums] {
        lassign $sum loss duty capacitance ocv
        lappend cells [format "%.1f=%.1f+%.1f+%.1f" $loss $duty $capacitance $ocv]
        if {![dict exists $worst_loss $row] || $loss > [lindex [dict get $worst_loss $row] 0]} {
            dict set worst_loss $row [list $loss $sink]
        }
        if {![dict exists $worst_duty $row] || $duty > [lindex [dict get $worst_duty $row] 0]} {
            dict set worst_duty $row [list $duty $sink]
        }
    }
    puts [format "%-52s %5s %7.1f %18s %18s %18s %18s" $sink [dict get $result phase] [dict get $result width] {*}$cells]
    regexp {^gen_engine\[(\d+)\]} $sink -> engine
    if {![dict exists $worst_engine $engine] \
        || [dict get $result width] < [dict get $results [dict get $worst_engine $engine] width]} {
        dict set worst_engine $engine $sink
    }
}

# Compare the worst of each row with its budget
# The budget shares out rise-minus-fall, so both it and the whole width lost are held against it.
puts ""
puts "Worst row over the bank pins against the budget (ps)"
puts [format "%-40s %7s %7s %7s  %-8s %s" row budget r-f loss result "pin of the worst loss"]
set over {}
dict for {row name} $row_names {
    set budget [dict get $budget_limits $row]
    lassign [dict get $worst_loss $row] loss loss_pin
    lassign [dict get $worst_duty $row] duty duty_pin
    set status [expr {$duty > $budget ? "r-f over" : ($loss > $budget ? "over" : "within")}]
    if {$loss > $budget} {
        lappend over $row
    }
    puts [format "%-40s %7.1f %7.1f %7.1f  %-8s %s" $name $budget $duty $loss $status $loss_pin]
}
set total_budget [tcl::mathop::+ {*}[dict values $budget_limits]]
set total_loss 0
set total_duty 0
dict for {sink result} $results {
    set sums [dict values [dict get $result sums]]
    set loss [tcl::mathop::+ {*}[lmap sum $sums { lindex $sum 0 }]]
    set duty [tcl::mathop::+ {*}[lmap sum $sums { lindex $sum 1 }]]
    if {$loss > $total_loss} {
        set total_loss $loss
        set total_pin $sink
    }
    set total_duty [expr {max($total_duty, $duty)}]
}
set status [expr {$total_duty > $total_budget ? "r-f over" : ($total_loss > $total_budget ? "over" : "within")}]
puts [format "%-40s %7.1f %7.1f %7.1f  %-8s %s" "all rows" $total_budget $total_duty $total_loss $status $total_pin]
if {$total_loss > $total_budget} {
    lappend over "all rows"
}
puts ""
puts "Worst bank pin of each engine"
foreach engine [lsort -integer [dict keys $worst_engine]] {
    set sink [dict get $worst_engine $engine]
    puts [format "  engine %s: %s, %s phase %.1f ps" $engine $sink [dict get $results $sink phase] \
        [dict get $results $sink width]]
}
puts ""

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "$check_name: $failure"
    }
    check_fail "[llength $failures] faults"
}
puts "$check_name: PASS, [dict size $results] bank clock pins measured stage by stage, width lost\
[expr {[llength $over] ? "over budget in [join $over {, }]" : "within budget in every row"}]"
