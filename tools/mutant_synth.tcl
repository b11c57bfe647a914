# Synthesis of a mutated RTL copy

# Run the flow's script as it is, with two additions: the copy's library map and configuration, where the
# mutant is bound to one instance, and the stages that guide the equivalence check.
rename read_rtl read_rtl_flow
proc read_rtl {args} {
    read_rtl_flow {*}$args
    if {[info exists ::env(MUTANT_CONFIG)]} {
        read_rtl_flow -library_map $::env(MUTANT_LIBRARY_MAP) -config $::env(MUTANT_CONFIG_NAME) $::env(MUTANT_CONFIG)
    }
}

rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
