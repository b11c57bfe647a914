# Floorplan and scan targets of a placed design

source flow/load.tcl
source $::settings/floorplan.tcl

load_design $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}
proc um {value} { expr {double($value) / $::dbu} }

# Outline, 2:1 long east to west
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - 2.0) <= 0.02}] outline [format "%.3f x %.3f um, ratio %.3f (2.00 +-0.02)" $die_width $die_height $ratio]

# Utilization: cells, taps and memories over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set cells 0
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_FEEDTHRU}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend memories $inst
    } else {
        incr cells
    }
}
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - 63.0) <= 3.0}] utilization [format "%.1f%% (63 +-3), %d cells" $utilization $cells]

# Memories: count, legality and pin edges
set engines [expr {([llength $memories] - 5) / 4}]
verdict [expr {[llength $memories] == 4 * $engines + 5 && $engines >= 3}] memories \
    "[llength $memories] memories for $engines engines"

# Return the side on which a memory's pins lie; every memory has its pins on its LEF's west edge
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 - MX { return west }
        MY - R180 { return east }
        default { return other }
    }
}

set boxes {}
foreach inst $memories {
    set name [$inst getName]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 1 == 0 && [$box yMin] % 1 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    verdict [expr {$inside && $on_grid && $fixed}] legal/$name \
        "inside core $inside, on grid $on_grid, status [$inst getPlacementStatus]"
    foreach {other other_box} $boxes {
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] ||
                         [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        if {!$apart} { verdict 0 overlap/$name "overlaps $other" }
    }
    lappend boxes $name $box
}

# Template banks: pairs at the north and south edges, pin edges facing the slice's channel. The floorplan puts
# each bank's pins on the M4 tracks, so a bank may stand up to one pitch inside the core's edge.
proc at_edge {box side edge} {
    set gap [expr {abs([$box $side] - $edge)}]
    expr {$gap < round($::pin_pitch * $::dbu) && [$box yMin] >= [[[ord::get_db_block] getCoreArea] yMin]
          && [$box yMax] <= [[[ord::get_db_block] getCoreArea] yMax]}
}
set top_edge [$core yMax]
set bottom_edge [$core yMin]
for {set engine 0} {$engine < $engines} {incr engine} {
    set bank {}
    for {set index 0} {$index < 4} {incr index} {
        set inst [$block findInst "gen_engine\\\[$engine\\\].u_engine.gen_bank\\\[$index\\\].u_bank.u_macro"]
        if {$inst eq "NULL"} {
            verdict 0 banks/$engine "bank $index not found"
            continue
        }
        dict set bank $index $inst
    }
    if {[dict size $bank] != 4} continue
    set north [expr {[at_edge [[dict get $bank 0] getBBox] yMax $top_edge] && [at_edge [[dict get $bank 1] getBBox] yMax $top_edge]}]
    set south [expr {[at_edge [[dict get $bank 2] getBBox] yMin $bottom_edge] && [at_edge [[dict get $bank 3] getBBox] yMin $bottom_edge]}]
    set order [expr {[[[dict get $bank 0] getBBox] xMax] < [[[dict get $bank 1] getBBox] xMin] &&
                     [[[dict get $bank 2] getBBox] xMax] < [[[dict get $bank 3] getBBox] xMin]}]
    set facing [expr {[pin_side [dict get $bank 0]] eq "east" && [pin_side [dict get $bank 1]] eq "west" &&
                      [pin_side [dict get $bank 2]] eq "east" && [pin_side [dict get $bank 3]] eq "west"}]
    verdict [expr {$north && $south && $order && $facing}] banks/$engine \
        "north edge $north, south edge $south, west-east order $order, pins facing the channel $facing"
}

# Lane buffers: west edge, their lane's quarter, pins facing the core
set band [expr {double([$core dy]) / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set inst [$block findInst "gen_lane\\\[$lane\\\].u_buffer.u_ram.u_macro"]
    if {$inst eq "NULL"} {
        verdict 0 buffer/$lane "not found"
        continue
    }
    set box [$inst getBBox]
    set band_top [expr {[$core yMax] - $lane * $band}]
    set in_band [expr {[$box yMax] <= $band_top && [$box yMin] >= $band_top - $band}]
    set west [expr {[$box xMin] - [$core xMin] <= 2 * $dbu}]
    verdict [expr {$in_band && $west && [pin_side $inst] eq "east"}] buffer/$lane \
        "in its quarter $in_band, at the west edge $west, pins facing [pin_side $inst]"
}

# Keep-outs: no cell within the halo of a memory
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {name memory_box} $boxes {
        if {[$box xMax] > [$memory_box xMin] - $halo_x_dbu && [$box xMin] < [$memory_box xMax] + $halo_x_dbu &&
            [$box yMax] > [$memory_box yMin] - $halo_y_dbu && [$box yMin] < [$memory_box yMax] + $halo_y_dbu} {
            if {$intruders < 5} { puts "      [$inst getName] ([$master getName]) in the keep-out of $name" }
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] keepout "$intruders cells within [format %.2f $halo_x] x [format %.2f $halo_y] um of a memory"

# Pin sides
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}
proc side_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
set lane_order_ok 1
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name (no pin)"
        continue
    }
    set side [side_of $box]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^lane_(clk|rst_n|data)(\d)} $name -> kind lane]} {
        set band_top [expr {[$core yMax] - $lane * [$core dy] / 4.0}]
        if {$side ne "west"} { lappend misplaced "$name $side" }
        if {$y > $band_top || $y < $band_top - [$core dy] / 4.0} {
            set lane_order_ok 0
            puts "      $name at y [format %.2f [um $y]] um, outside lane $lane's quarter"
        }
    } elseif {[string match smp_* $name]} {
        if {$side ne "east"} { lappend misplaced "$name $side" }
    } elseif {$name in {core_clk core_rst_n}} {
        if {$side ne "north" || abs($x - [$die dx] / 2.0) > $centre_pins_width * $dbu / 2.0} { lappend misplaced "$name $side" }
    } elseif {[regexp {^(pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr)} $name]} {
        if {$side ne "north" || $x < [$die dx] * 2.0 / 3.0} { lappend misplaced "$name $side" }
    } elseif {[regexp {^(scan_|test_mode)} $name]} {
        if {$side ne "south"} { lappend misplaced "$name $side" }
    } elseif {[$bterm getSigType] ni {POWER GROUND}} {
        lappend misplaced "$name unplanned"
    }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"
verdict $lane_order_ok lane_order "lane pins in their quarters, lane 0 northmost"

# Supplies: every cell's supply pins on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$loose < 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
            incr loose
        }
    }
}
verdict [expr {$loose == 0}] supplies "$loose supply pins unconnected"

# Supply pins on M7, and the routing layers of the flow's settings
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq {M7}}] supply_pins "supply pins on [dict keys $supply_layers]"
verdict [expr {[lindex [split $signal_layers -] end] eq "M7"}] routing_layers "signal layers $signal_layers, clock layers $clock_layers"

# Drivers and loads of a net: pins and ports
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers $bterm }
    }
    return $drivers
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { lappend loads $bterm }
    }
    return $loads
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# A net driven by a tie cell
proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    foreach driver [net_drivers $net] {
        if {[string match *dbITerm* $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Spare cells, on the final layout when CHECK_SPARES is 1 (specification, section Spare cells)
set check_spares [expr {[info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "1"}]
if {$check_spares} {
    source $::settings/spares.tcl

    # Gather the spares by group
    set groups [dict create]
    set misnamed {}
    set spare_count 0
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [$inst getMaster]
        incr spare_count
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[regexp {^spare_(\d\d)_[a-z0-9]+_\d+$} $name -> group]} {
            dict lappend groups $group $inst
        } else {
            lappend misnamed $name
        }
    }
    puts [format "      spare cells: %d groups, %d cells, %.1f um2" [dict size $groups] $spare_count $spare_area]

    # Count against the row area
    set row_area [spare_row_area]
    set least [expr {int(ceil($row_area / $spare_row_area_per_group))}]
    verdict [expr {[dict size $groups] >= $least}] spare_count [format \
        "%d groups, at least %d for %.0f um2 of row area outside the memories and halos (one per %g um2)" \
        [dict size $groups] $least $row_area $spare_row_area_per_group]

    # Mix of each group
    set wanted {}
    set group_size 0
    foreach {kind master_name count} $spare_group {
        for {set n 0} {$n < $count} {incr n} { lappend wanted [list ${kind}_$n $master_name] }
        incr group_size $count
    }
    set wanted [lsort $wanted]
    set odd $misnamed
    dict for {group insts} $groups {
        set mix [lsort [lmap inst $insts { list [string range [$inst getName] 9 end] [[$inst getMaster] getName] }]]
        if {$mix ne $wanted} { lappend odd "group $group" }
    }
    verdict [expr {[llength $odd] == 0}] spare_mix \
        "[llength $odd] groups or spares off the $group_size-cell mix [lrange $odd 0 4]"

    # Inputs on the group's low tie, driven by its own TIELO
    set loose 0
    set inputs 0
    dict for {group insts} $groups {
        set low [$block findNet spare_${group}_lo]
        set tie_ok 0
        if {$low ne "NULL"} {
            set drivers [net_drivers $low]
            set tie_ok [expr {[llength $drivers] == 1 && [string match *dbITerm* [lindex $drivers 0]] &&
                              [pin_name [lindex $drivers 0]] eq "spare_${group}_tielo_0/L"}]
        }
        if {!$tie_ok} { puts "      spare_${group}_lo is missing or not driven by spare_${group}_tielo_0 alone" }
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                incr inputs
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {$tie_ok && $net_name eq "spare_${group}_lo"} continue
                if {$loose < 5} { puts "      [pin_name $iterm] on $net_name" }
                incr loose
            }
        }
    }
    verdict [expr {$loose == 0 && $inputs > 0}] spare_inputs "$loose of $inputs spare inputs off their group's TIELO net"

    # Outputs unloaded, the TIEHI's net included
    set loaded 0
    set outputs 0
    dict for {group insts} $groups {
        foreach inst $insts {
            set tie [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] eq "INPUT"} continue
                if {[string match TIELO* $tie]} continue
                incr outputs
                set net [$iterm getNet]
                if {[string match TIEHI* $tie] && ($net eq "NULL" || [$net getName] ne "spare_${group}_hi")} {
                    if {$loaded < 5} { puts "      [pin_name $iterm] is not on spare_${group}_hi" }
                    incr loaded
                } elseif {$net ne "NULL" && [llength [net_loads $net]]} {
                    if {$loaded < 5} { puts "      [pin_name $iterm] drives [llength [net_loads $net]] loads on [$net getName]" }
                    incr loaded
                }
            }
        }
    }
    verdict [expr {$loaded == 0}] spare_outputs "$loaded of $outputs spare outputs loaded or off their net"

    # Flops out of the chains and trees
    set flops 0
    set wired 0
    dict for {group insts} $groups {
        foreach inst $insts {
            if {![[$inst getMaster] isSequential]} continue
            incr flops
            set faults {}
            foreach pin {D SI SE CLK} {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_lo"} {
                    lappend faults "$pin not tied"
                }
            }
            set output [$inst findITerm QN]
            if {$output eq "NULL" || ([$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]])} {
                lappend faults "QN loaded"
            }
            if {[llength $faults]} {
                if {$wired < 5} { puts "      [$inst getName]: [join $faults {, }]" }
                incr wired
            }
        }
    }
    verdict [expr {$wired == 0 && $flops > 0}] \
        spare_flops "$wired of $flops spare flops in a chain or tree (D, SI, SE and CLK tied low, QN unloaded)"

    # Clear of the memories' halos
    set inside 0
    dict for {group insts} $groups {
        foreach inst $insts {
            set box [$inst getBBox]
            foreach {name memory_box} $boxes {
                if {[$box xMax] > [$memory_box xMin] - $halo_x_dbu && [$box xMin] < [$memory_box xMax] + $halo_x_dbu &&
                    [$box yMax] > [$memory_box yMin] - $halo_y_dbu && [$box yMin] < [$memory_box yMax] + $halo_y_dbu} {
                    if {$inside < 5} { puts "      [$inst getName] in the halo of $name" }
                    incr inside
                }
            }
        }
    }
    verdict [expr {$inside == 0}] spare_keepout "$inside spares within [format %.2f $halo_x] x [format %.2f $halo_y] um of a memory"

    # Group centres: the middle of each group's cells
    set centres [dict create]
    dict for {group insts} $groups {
        set x0 {}
        foreach inst $insts {
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        dict set centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    # Regions, each with its least number of groups
    foreach region $spare_regions {
        set region_name [lindex $region 0]
        if {[catch { spare_region_box $region } box]} {
            verdict 0 spare_region/$region_name $box
            continue
        }
        set held [llength [lmap centre [dict values $centres] { expr {[spare_inside $centre $box] ? 1 : [continue]} }]]
        verdict [expr {$held >= $spare_least}] spare_region/$region_name [format \
            "%d groups in %.1f %.1f %.1f %.1f um (at least %d)" $held {*}[lmap v $box { um $v }] $spare_least]
    }

    # Farthest row point from its nearest group, on a 1 um grid from the core's corner. A point is given up as
    # soon as one group lies within the worst distance so far, which keeps the search to a few seconds.
    proc farthest_row_point {pieces centres origin_x origin_y step} {
        set worst 0
        set worst_point {}
        set points 0
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            set first_x [expr {$origin_x + (($px0 - $origin_x + $step - 1) / $step) * $step}]
            for {set y [expr {$origin_y + (($py0 - $origin_y + $step - 1) / $step) * $step}]} {$y < $py1} {incr y $step} {
                for {set x $first_x} {$x <= $px1} {incr x $step} {
                    incr points
                    set nearest -1
                    foreach {gx gy} $centres {
                        set d [expr {($x - $gx) * ($x - $gx) + ($y - $gy) * ($y - $gy)}]
                        if {$d <= $worst} {
                            set nearest -1
                            break
                        }
                        if {$nearest < 0 || $d < $nearest} { set nearest $d }
                    }
                    if {$nearest > $worst} {
                        set worst $nearest
                        set worst_point [list $x $y]
                    }
                }
            }
        }
        return [list $worst $worst_point $points]
    }
    set flat_centres [concat {*}[dict values $centres]]
    if {[llength $flat_centres]} {
        lassign [farthest_row_point [spare_row_pieces] $flat_centres [$core xMin] [$core yMin] $dbu] worst point points
        set distance [um [expr {sqrt($worst)}]]
        verdict [expr {$distance <= $spare_distance}] spare_distance [format \
            "%.2f um from a row point to its nearest group at most (%g um), at %.1f %.1f um, %d points" \
            $distance $spare_distance {*}[lmap v $point { um $v }] $points]
    } else {
        verdict 0 spare_distance "no groups"
    }

    # Held: dont_touch and FIRM
    set loose_spares 0
    dict for {group insts} $groups {
        foreach inst $insts {
            if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} continue
            if {$loose_spares < 5} {
                puts "      [$inst getName]: dont_touch [$inst isDoNotTouch], status [$inst getPlacementStatus]"
            }
            incr loose_spares
        }
    }
    verdict [expr {$loose_spares == 0 && $spare_count > 0}] spare_fixed \
        "$loose_spares of $spare_count spares not dont_touch or not FIRM"
}

# Scan flops: every flop but the reset synchronizers' first stages, each on a chain. A spare flop stays off the
# chains while its clock is tied.
set plain 0
set unchained 0
set exempt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        if {$plain < 5} { puts "      [$inst getName] is a $master" }
        incr plain
        continue
    }
    if {![string match SDFH* $master] && ![string match SDFL* $master]} continue
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in ne "NULL" && [llength [net_drivers $scan_in]] && ![tied $scan_in]} continue
    if {[string match spare_* [$inst getName]] && [tied [[$inst findITerm CLK] getNet]]} {
        incr exempt
        continue
    }
    if {$unchained < 5} { puts "      [$inst getName] is outside every chain" }
    incr unchained
}
verdict [expr {$plain == 0 && $unchained == 0}] scan_flops \
    "$plain functional flops without scan, $unchained scan flops outside every chain, $exempt spare flops exempt with their clock tied"

puts "floorplan check: $failures failed"
if {$failures > 0} { exit 1 }
