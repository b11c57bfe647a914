# Chip-level timing of the block, flat or as its model

# Settings: the release's, or those of the level in the folder that FLOW_SETTINGS names
set ::settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings"}]
source $::settings/design.tcl
set_thread_count $::env(LAYOUT_THREADS)
set views $::env(VIEWS_DIR)
if {$::env(VIEWS_TOP) ne $top} { error "model check of $::env(VIEWS_TOP) with the settings of $top in $::settings" }
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set view $::env(CHECK_VIEW)
set out $::env(CHECK_OUT)

# Load the corner's cells, and the block either flat with its parasitics or as one cell of its model
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [corner_libraries $corner] { read_liberty $lib }
if {$view eq "flat"} {
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
        read_liberty $platform/lib/NLDM/$memory.lib
    }
    read_verilog $views/$top.v
} else {
    read_lef $views/$top.lef
    read_liberty $views/${top}_${corner}_$mode.lib
}
# The wrapper only joins each chip port to the block pin of the same name. Flat, the block's netlist therefore
# stands as the chip, because the timer does not join the parasitics of a port net across the wrapper's
# boundary.
if {$view eq "flat"} {
    link_design $top
    read_spef $views/${top}_$corner.spef
} else {
    read_verilog $::env(CHECK_WRAPPER)
    link_design ${top}_chip
}

set ::CHIP_CORNER $corner
set ::SIGNOFF_MODE $mode
read_sdc $::env(CHECK_SDC)

# Figures, one a line: class, object, figure, value in ps
set table [open $out w]
puts $table "# $view $corner $mode"
proc figure {class object name value {clocks -}} {
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} { set value none }
    puts $::table "$class $object $name $value [expr {[llength $clocks] ? [join $clocks ,] : "none"}]"
}

set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]

# Port slack, setup and hold, and the outputs' arrival from their clock's edge
foreach port [lsort [lmap port [get_ports *] { get_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set clocks [lsort -unique [lmap clock [get_property $object clock_domains] { get_name $clock }]]
    if {[lsearch $clock_names $port] >= 0} continue
    set class [expr {$direction eq "input" ? "input" : "output"}]
    foreach edge {rise fall} {
        figure $class $port setup_slack_$edge [get_property $object slack_max_$edge] $clocks
        figure $class $port hold_slack_$edge [get_property $object slack_min_$edge] $clocks
        if {$class eq "output"} {
            figure clock_to_output $port late_$edge [get_property $object arrival_max_$edge] $clocks
            figure clock_to_output $port early_$edge [get_property $object arrival_min_$edge] $clocks
        }
    }
}

# Each clock pin of the block: its driver's delay and slew where the clock enters the block, at the model's
# pin, or flat at the inputs that the port's net reaches
foreach clock $clock_names {
    if {$view eq "flat"} {
        set pins [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
    } else {
        set pins [get_pins u_$top/$clock]
    }
    foreach edge {rise fall} {
        set late [lmap pin $pins { get_property $pin arrival_max_$edge }]
        set early [lmap pin $pins { get_property $pin arrival_min_$edge }]
        set slew [lmap pin $pins { get_property $pin slew_max_$edge }]
        figure clock_pin $clock late_$edge [tcl::mathfunc::max {*}$late]
        figure clock_pin $clock early_$edge [tcl::mathfunc::min {*}$early]
        figure clock_pin $clock slew_$edge [tcl::mathfunc::max {*}$slew]
    }
}

# Pulse width: the worst slack of each clock's phase, over the block's pins flat or at the model's clock pin
set report $out.pulse.rpt
report_check_types -min_pulse_width -verbose -max_count 1000000 -digits 3 > $report
set clock_of {}
set pin ""
set source [open $report]
foreach line [split [read $source] \n] {
    if {[regexp {^Pin: (\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {clock (\S+) \((rise|fall) edge\)} $line -> clock]} {
        dict set clock_of $pin $clock
        set pin ""
    }
}
close $source
report_check_types -min_pulse_width -max_count 1000000 -digits 3 > $report
set worst {}
set rows 0
set source [open $report]
foreach line [split [read $source] \n] {
    if {![regexp {^(\S+) \((high|low)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> pin phase required actual slack]} {
        continue
    }
    incr rows
    if {![dict exists $clock_of $pin]} { error "no clock for the pulse width check at $pin" }
    set key "[dict get $clock_of $pin] $phase"
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
}
close $source
file delete $report
foreach clock $clock_names {
    foreach phase {high low} {
        if {![dict exists $worst "$clock $phase"]} { error "no $phase pulse width check on $clock" }
        figure pulse_width $clock ${phase}_slack [dict get $worst "$clock $phase"]
    }
}
close $table
puts "Wrote $out: $rows pulse width checks, [llength [get_ports *]] ports"
