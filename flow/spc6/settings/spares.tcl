# Spare cells of spc6 (specification, section Spare cells)

# Off unless the make variable SPARE_CELLS turns it on for the build folder
set spare_cells 0

# One group: kind, cell, count. The gates are the smallest drives that synthesis may use, and the flops are
# the chains' own scan flop, so that an ECO can stitch a used one into a chain in metal.
set spare_group {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_L   2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    buf   BUFx4_ASAP7_75t_L   1
    sdfh  SDFHx1_ASAP7_75t_L  2
    tiehi TIEHIx1_ASAP7_75t_L 1
    tielo TIELOx1_ASAP7_75t_L 1
}

# One group for each 400 um2 of row area outside the memories and their halos: a grid of 20 um
set spare_row_area_per_group 400

# The memories' halo, from the floorplan's settings
source $::settings/floorplan.tcl
set spare_halo_x $halo_x
set spare_halo_y $halo_y

# Regions that each hold at least spare_least groups, found from the design: the middle of the registers
# under a name, or the channel between an engine's bank columns
set spare_least 2
set spare_regions {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend spare_regions [list lane$lane registers "gen_lane\\\[$lane\\\].u_receiver."]
}
lappend spare_regions {scheduler registers u_scheduler.}
for {set engine 0} {$engine < 6} {incr engine} {
    lappend spare_regions [list engine$engine channel \
        "gen_engine\\\[$engine\\\].u_engine.gen_bank\\\[0\\\].u_bank.u_macro" \
        "gen_engine\\\[$engine\\\].u_engine.gen_bank\\\[1\\\].u_bank.u_macro"]
}
lappend spare_regions {summing registers u_summing.} {registers registers u_registers.}

# The farthest that a point of a row may lie from its nearest group, in um
set spare_distance 25
