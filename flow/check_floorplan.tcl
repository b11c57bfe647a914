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

# Scan flops: every flop but the reset synchronizers' first stages
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        if {$plain < 5} { puts "      [$inst getName] is a $master" }
        incr plain
    }
}
verdict [expr {$plain == 0}] scan_flops "$plain functional flops without scan"

puts "floorplan check: $failures failed"
if {$failures > 0} { exit 1 }
