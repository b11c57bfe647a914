# Synthesis of a level: spc, or the top that SYNTH_TOP names

set threads $::env(SYNTH_THREADS)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
set platform $::env(PLATFORM_DIR)
set_thread_count $threads

# Read the slow corner, LVT then SLVT, and the memories last
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty [list \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach memory {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64} {
    read_liberty $libs/$memory.lib
}
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
              $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/fakeregfile_128x64.lef \
              $platform/lef/fakeregfile_32x46.lef \
              $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# Bar cells that the layout can't use or swap
# DFFHQx4 has no scan twin and negative-edge flops are not planned, so every register maps to DFFHQN, which the
# layout swaps for SDFH. Scan flops and clock gates come only from the layout and the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

# Keep registers as written
set_reset_inputs {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 presetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the RTL
set sources {}
set includes {}
foreach line [split [string trim $::env(SYNTH_SOURCES)] "\n "] {
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend includes {*}[lsearch -all -inline -not [lrange [split $line +] 2 end] ""]
    } else {
        lappend sources $line
    }
}
set top [expr {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne "" ? $::env(SYNTH_TOP) : "spc"}]
set options [list -top $top]
if {$::env(ENGINE_COUNT) ne ""} { lappend options -parameter ENGINE_COUNT=$::env(ENGINE_COUNT) }
foreach folder $includes { lappend options -include $folder }
read_rtl {*}$options {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the engine clock gates and the memories
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -filter "ref_name =~ fake*"]

# Price leakage so that SLVT cells stay under 35% of the cells
set_layout_estimate -figures {leak_price 0.25}

synthesize
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist -flat $netlist
