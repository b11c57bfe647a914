# Design and platform

set top spc
set platform $::env(PLATFORM_DIR)
set site asap7sc7p5t

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memories {fakeregfile_128x64 fakeregfile_32x46 fakeram_256x64}

# Corners: SS for the slow one and FF for the fast one, LVT and SLVT. The memories have one typical view,
# which stands in at both.
proc corner_libraries {corner} {
    set libraries {}
    foreach vt {LVT SLVT} {
        lappend libraries \
            $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libraries
}
set corner_names {slow SS fast FF}
set corner SS
set cell_libs [corner_libraries $corner]

# Cells left to synthesis, the clock tree or nobody
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* ICG*}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan chains and their clocks
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk
                  lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
