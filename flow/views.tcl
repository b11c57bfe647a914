# Hand-off views

source flow/settings/design.tcl
set_thread_count $::env(LAYOUT_THREADS)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# Load the libraries of one corner only. With several loaded, a corner's model takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner [expr {$step eq "abstract" ? "SS" : $step}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach lib [corner_libraries $corner] { read_liberty $lib }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1

# Extract the routed wires with the platform's rules
if {$step eq "abstract"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/spc_$corner.spef
    read_spef $views/spc_$corner.spef
}

if {$step eq "abstract"} {
    # Write the abstract: pins on their layers, obstructions, and the M7 straps as supply pins
    write_abstract_lef $views/spc.lef
    puts "Wrote $views/spc.lef"

    # Write each mode's constraints as read, with the slow corner's mean clock arrival
    foreach mode {func shift} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::env(SDC_FILE)
        write_sdc -mode $mode $views/spc_$mode.sdc
        puts "Wrote $views/spc_$mode.sdc"
    }
    exit
}

# Drop the input drivers from the constraints. The model would count the clock port's driver into every arc
# (25 ps), and the top adds its own.
set scratch [file tempfile sdc .sdc]
set source [open $::env(SDC_FILE)]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trimleft $line]]} { puts $scratch $line }
}
close $source
close $scratch
set ::SIGNOFF_MODE func
read_sdc $sdc
file delete $sdc

# Write the corner's timing model in functional mode
write_timing_model -library_name spc_$corner -cell_name spc $views/spc_$corner.lib
puts "Wrote $views/spc_$corner.lib and $views/spc_$corner.spef"
