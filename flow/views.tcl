# Hand-off views

# Settings: the release's, or those of the level in the folder that FLOW_SETTINGS names
set ::settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings"}]
source $::settings/design.tcl
set_thread_count $::env(LAYOUT_THREADS)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
if {$::env(VIEWS_TOP) ne $top} { error "views of $::env(VIEWS_TOP) asked with the settings of $top in $::settings" }

# Load the libraries of one corner only. With several loaded, a corner's model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner [expr {$step eq "abstract" ? "SS" : $::env(VIEWS_CORNER)}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach lib [corner_libraries $corner] { read_liberty $lib }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
read_db $::env(VIEWS_DB)
if {[[ord::get_db_block] getName] ne $top} { error "the layout's top is [[ord::get_db_block] getName], not $top" }
set ::clock_tree_built 1

# Abstract: pins on their layers, obstructions, and the M7 straps as supply pins
if {$step eq "abstract"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_abstract_lef $views/$top.lef

    # Cover the cut layers over the whole outline, since the abstract writer gives them no obstruction and a
    # via of the top's over the block would land on the block's own vias
    set source [open $views/$top.lef]
    set lef [read $source]
    close $source
    if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $lef -> width height] || [string first "\n  OBS\n" $lef] < 0} {
        error "no size or obstruction section in $views/$top.lef"
    }
    set cover ""
    foreach layer {V1 V2 V3 V4 V5 V6} {
        append cover "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
    }
    set at [expr {[string first "\n  OBS\n" $lef] + 7}]
    set lef "[string range $lef 0 $at-1]$cover[string range $lef $at end]"
    set target [open $views/$top.lef w]
    puts -nonewline $target $lef
    close $target
    puts "Wrote $views/$top.lef"

    # Write each mode's constraints as read, with the slow corner's mean clock arrival
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        write_sdc -mode $mode $views/${top}_$mode.sdc
        puts "Wrote $views/${top}_$mode.sdc"
    }
    exit
}

# Parasitics of the corner, extracted with the platform's rules
if {$step eq "spef"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${top}_$corner.spef
    puts "Wrote $views/${top}_$corner.spef"
    exit
}

# Timing model of one corner and mode
set mode $::env(VIEWS_MODE)
set name ${top}_${corner}_$mode
read_spef $views/${top}_$corner.spef

# Drop the input drivers from the constraints. The model would count the clock port's driver into every arc
# (25 ps), and the top adds its own.
set scratch [file tempfile sdc .sdc]
set source [open $::env(SDC_FILE)]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} { puts $scratch $line }
}
close $source
close $scratch
set ::SIGNOFF_MODE $mode
read_sdc $sdc
file delete $sdc

write_timing_model -library_name $name -cell_name $top $views/$name.raw.lib
puts "Wrote $views/$name.raw.lib"

# Pulse width at each clock pin, taken from the flat timing of this session. The model writer counts the
# tree's early and late derates in full on both edges, so its figure is replaced by the flat one: the port's
# phase less the worst slack of that phase over the pins of the clock, at each input slew of the model's table.
set report $views/$name.pulse.rpt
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
puts "Pulse width checks at [dict size $clock_of] pins"

# Each clock pin's table takes the input slews of its template in the model
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set source [open $views/$name.raw.lib]
set liberty [read $source]
close $source
foreach clock $clocks {
    set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set start [string first "pin(\"$port\")" $liberty]
    set check [string first "timing_type : min_pulse_width" $liberty $start]
    if {$start < 0 || $check < 0 || ![regexp -start $check {rise_constraint\((\w+)\)} $liberty -> template]} {
        error "no pulse width table at $port in the model"
    }
    set found_template [string first "lu_table_template($template)" $liberty]
    if {$found_template < 0 || ![regexp -start $found_template {index_1\("([^"]+)"\)} $liberty -> index]} {
        error "no index for template $template"
    }
    dict set slews $clock [split $index ,]
    dict set ports $clock $port
}
set table [open $views/$name.pulse.txt w]
puts $table "# clock port phase half_period_ps slews_ps requirements_ps binding_pin"
# The high phase's table is looked up by the rising edge's slew and the low phase's by the falling edge's. A
# faster other edge shortens the phase, so it is taken at the fastest that a clock driver gives: a falling
# slew of half the rising one, and a rising slew equal to the falling one.
foreach phase {high low} {
    for {set point 0} {$point < 8} {incr point} {
        foreach clock $clocks {
            set slew [lindex [dict get $slews $clock] $point]
            set object [get_ports [dict get $ports $clock]]
            set_input_transition -rise $slew $object
            set_input_transition -fall [expr {$phase eq "high" ? $slew / 2.0 : $slew}] $object
        }
        report_check_types -min_pulse_width -max_count 1000000 -digits 3 > $report
        set worst {}
        set source [open $report]
        foreach line [split [read $source] \n] {
            if {![regexp {^(\S+) \((high|low)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> pin kind required actual slack]} {
                continue
            }
            if {![dict exists $clock_of $pin]} { error "no clock for the pulse width check at $pin" }
            set key [dict get $clock_of $pin]
            if {$kind eq $phase && (![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $slack $pin]
            }
        }
        close $source
        foreach clock $clocks {
            set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
            dict set halves $clock $half
            if {![dict exists $worst $clock]} { error "no $phase pulse width check on $clock" }
            lassign [dict get $worst $clock] slack pin
            dict lappend found "$clock $phase" [format %.3f [expr {$half - $slack}]]
            if {$point == 0} { dict set binding "$clock $phase" $pin }
        }
    }
}
foreach clock $clocks { set_input_transition 0 [get_ports [dict get $ports $clock]] }
foreach clock $clocks {
    foreach phase {high low} {
        puts $table [join [list $clock [dict get $ports $clock] $phase [dict get $halves $clock] \
                                [join [dict get $slews $clock] ,] [join [dict get $found "$clock $phase"] ,] \
                                [dict get $binding "$clock $phase"]]]
    }
}
close $table
file delete $report
puts "Wrote $views/$name.pulse.txt"

# Bounded inputs: the resets' paths are bounded from the pin, with no clock latency, which the model writer
# turns into setup arcs that subtract the latency. Each arc takes the flat bound instead: the bound less the
# worst slack from the pin to the endpoints of each clock, for each edge at the pin and each input slew.
set bound 600.0
proc worst_slack {args} {
    with_output_to_variable text [list report_checks {*}$args -path_delay max -format end -digits 3]
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s([-\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
set bounds [open $views/$name.bounds.txt w]
puts $bounds "# port clock edge bound_ps slews_ps values_ps"
foreach port [lsort [lmap port [all_inputs] { get_name $port }]] {
    set object [get_ports $port]
    if {[llength [get_property $object clock_domains]] || [lsearch $clocks $port] >= 0} continue
    set start [string first "pin(\"$port\")" $liberty]
    set arc [string first "timing_type : setup_rising" $liberty $start]
    set following [string first "pin(\"" $liberty [expr {$start + 1}]]
    if {$start < 0 || $arc < 0 || ($following >= 0 && $arc > $following)} continue
    if {![regexp -start $arc {rise_constraint\((\w+)\)} $liberty -> template]} { error "no setup table at $port" }
    set found_template [string first "lu_table_template($template)" $liberty]
    if {![regexp -start $found_template {index_2\("([^"]+)"\)} $liberty -> index]} {
        error "no constrained slews in template $template"
    }
    set values {}
    foreach slew [split $index ,] {
        set_input_transition $slew $object
        foreach edge {rise fall} {
            dict lappend values "all $edge" [worst_slack -${edge}_from $object]
            foreach clock $clocks {
                dict lappend values "$clock $edge" [worst_slack -${edge}_from $object -to [get_clocks $clock]]
            }
        }
    }
    set_input_transition 0 $object

    # Where an endpoint without a clock, such as one in a clock network, is worse than every clocked one, it
    # bounds the edge at every clock of the port
    set bounded [lmap clock $clocks { expr {[lsearch -exact [dict get $values "$clock rise"] ""] < 0 ? $clock : [continue]} }]
    foreach edge {rise fall} {
        set limits {}
        for {set point 0} {$point < [llength [split $index ,]]} {incr point} {
            set any [lindex [dict get $values "all $edge"] $point]
            set clocked [lmap clock $bounded { lindex [dict get $values "$clock $edge"] $point }]
            set least [lindex [lsort -real [lsearch -all -inline -not -exact $clocked ""]] 0]
            foreach clock $bounded slack $clocked {
                if {$any ne "" && ($least eq "" || $any < $least - 0.001)} { set slack $any }
                dict lappend limits $clock [expr {$slack eq "" ? "" : [format %.3f [expr {$bound - $slack}]]}]
            }
        }
        dict for {clock row} $limits {
            if {[lsearch -exact $row ""] >= 0} {
                if {[llength [lsearch -all -exact $row ""]] != [llength $row]} { error "$port $clock $edge: bound at some slews only" }
                continue
            }
            puts $bounds [join [list $port $clock $edge $bound $index [join $row ,]]]
        }
    }
}
close $bounds
puts "Wrote $views/$name.bounds.txt"
