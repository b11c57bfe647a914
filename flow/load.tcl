# Libraries and design

# Settings: the release's, or those of the level in the folder that FLOW_SETTINGS names
set ::settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings"}]
source $::settings/design.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }

# One corner unless the stage asks for both
if {![info exists timing_corners]} { set timing_corners slow }
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
    foreach name $timing_corners {
        foreach lib [corner_libraries [dict get $corner_names $name]] { read_liberty -corner $name $lib }
        foreach memory $memories { read_liberty -corner $name $platform/lib/NLDM/$memory.lib }
    }
} else {
    set corner [dict get $corner_names $timing_corners]
    foreach lib [corner_libraries $corner] { read_liberty $lib }
    foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
}

# Read the stage's input: a netlist, or the database of the stage before
proc load_design {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        read_verilog $path
        link_design $::top
    }
}

# Read the constraints and the wire values
proc load_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    # The platform prices clock wires at 51 ohm/um; the trees run on M5 and above, which has 19
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use
}

# Spare cells, counted at every stage that saves
source flow/spares.tcl

# Save a stage as database and DEF
proc save_stage {folder name} {
    spare_census $folder
    write_db $folder/$name.odb
    write_def $folder/$name.def
}

# Worst paths, electrical limits and a summary of slack for each corner
proc report_corners {folder corners} {
    set summary [open $folder/summary.txt w]
    foreach name $corners {
        set scene [expr {[llength $corners] > 1 ? [list -scenes $name] : {}}]
        report_checks {*}$scene -path_delay max -group_path_count 20 -format full_clock_expanded > $folder/setup_$name.txt
        report_checks {*}$scene -path_delay min -group_path_count 20 -format full_clock_expanded > $folder/hold_$name.txt
        foreach side {setup hold} {
            set slack ""
            set report [open $folder/${side}_$name.txt]
            while {[gets $report line] >= 0} {
                if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value] && ($slack eq "" || $value < $slack)} { set slack $value }
            }
            close $report
            puts $summary "$name $side worst slack $slack"
        }
    }
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.txt
    report_tns >> $folder/summary.txt
    report_worst_slack -max >> $folder/summary.txt
    report_worst_slack -min >> $folder/summary.txt
    report_design_area >> $folder/summary.txt
}
