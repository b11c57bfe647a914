# Libraries and design

source flow/settings/design.tcl
set_thread_count $::env(LAYOUT_THREADS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach memory $memories { read_lef $platform/lef/$memory.lef }

foreach lib $cell_libs { read_liberty $lib }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }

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
    set_dont_use $::dont_use
}

# Save a stage as database and DEF
proc save_stage {folder name} {
    write_db $folder/$name.odb
    write_def $folder/$name.def
}
