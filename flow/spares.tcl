# Spare cells: groups of gates, scan flops and ties for a metal-only ECO (specification, section Spare cells)
#
# The clock tree stage puts them in right after the trees are built, when the settings' spare_cells is 1 (the
# make variable SPARE_CELLS sets it, and stands in each stage's stamp). Every spare is named
# spare_GG_KIND_N, GG its group, and each group ties its inputs low through its own TIELO (net spare_GG_lo);
# its TIEHI drives net spare_GG_hi with no load, for an ECO that needs a high level. Each spare is set
# dont_touch as it is made, and FIRM once the stage's detailed placement has legalized it. save_stage counts
# the spares of every later stage against the tree stage's list, and stops the stage on any difference.

# Is the step on: the environment's SPARE_CELLS, else the settings' spare_cells, else off
proc spares_on {} {
    if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} { return [expr {$::env(SPARE_CELLS) != 0}] }
    if {[info exists ::spare_cells]} { return [expr {$::spare_cells != 0}] }
    return 0
}

proc spare_dbu {} { [ord::get_db_tech] getDbUnitsPerMicron }

# Memories and their halos, in database units, each {xMin yMin xMax yMax}
proc spare_blocked_boxes {} {
    set block [ord::get_db_block]
    set hx [expr {round($::spare_halo_x * [spare_dbu])}]
    set hy [expr {round($::spare_halo_y * [spare_dbu])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
    }
    return $boxes
}

proc spare_blocked {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Standard-cell rows outside the memories and halos, as {xMin yMin xMax yMax} pieces in database units
proc spare_row_pieces {} {
    set boxes [spare_blocked_boxes]
    set pieces {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach blocked $boxes {
            lassign $blocked bx0 by0 bx1 by1
            if {$by1 <= $y0 || $by0 >= $y1} continue
            set next {}
            foreach span $spans {
                lassign $span sx0 sx1
                if {$bx1 <= $sx0 || $bx0 >= $sx1} { lappend next $span; continue }
                if {$bx0 > $sx0} { lappend next [list $sx0 $bx0] }
                if {$bx1 < $sx1} { lappend next [list $bx1 $sx1] }
            }
            set spans $next
        }
        foreach span $spans { lappend pieces [list [lindex $span 0] $y0 [lindex $span 1] $y1] }
    }
    return $pieces
}

# Row area outside the memories and halos, in um2
proc spare_row_area {} {
    set dbu [spare_dbu]
    set area 0.0
    foreach piece [spare_row_pieces] {
        lassign $piece x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    return $area
}

# A region's box, found from the design: the middle 80% of its registers' spread, or the channel between two
# memories. Each region is {name registers NAME_PREFIX} or {name channel WEST_MEMORY EAST_MEMORY}.
proc spare_region_box {region} {
    lassign $region name kind a b
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$kind eq "channel"} {
        set west [$block findInst $a]
        set east [$block findInst $b]
        if {$west eq "NULL" || $east eq "NULL"} { error "spare region $name: memory $a or $b not found" }
        set hx [expr {round($::spare_halo_x * [spare_dbu])}]
        return [list [expr {[[$west getBBox] xMax] + $hx}] [$core yMin] [expr {[[$east getBBox] xMin] - $hx}] [$core yMax]]
    }
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string first $a [$inst getName]] != 0} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 4} { error "spare region $name: [llength $xs] registers match $a" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set n [llength $xs]
    set low [expr {int($n * 0.1)}]
    set high [expr {int($n * 0.9)}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

proc spare_inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Room for a group, two rows about 4 um wide, around a point: inside the core and clear of every halo
proc spare_clear {x y boxes} {
    set dbu [spare_dbu]
    set core [[ord::get_db_block] getCoreArea]
    if {$x - 2 * $dbu < [$core xMin] || $x + 2 * $dbu > [$core xMax] ||
        $y - $dbu < [$core yMin] || $y + $dbu > [$core yMax]} { return 0 }
    foreach cx [list [expr {$x - 2 * $dbu}] $x [expr {$x + 2 * $dbu}]] {
        foreach cy [list [expr {$y - $dbu}] $y [expr {$y + $dbu}]] {
            if {[spare_blocked $cx $cy $boxes]} { return 0 }
        }
    }
    return 1
}

# The free row point nearest to (x, y) within a square of the given half size, or {} if none
proc spare_free_point {x y half boxes} {
    set dbu [spare_dbu]
    set core [[ord::get_db_block] getCoreArea]
    set step [expr {round(0.54 * $dbu)}]
    set best {}
    set best_distance 0
    if {[spare_clear $x $y $boxes]} { return [list $x $y] }
    set reach [expr {round($half * $dbu)}]
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {![spare_clear $px $py $boxes]} continue
            set distance [expr {abs($dx) + abs($dy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Group places: one per tile of the settings' pitch whose free row area is at least half a tile, at the free
# point nearest the tile's centre; then more in any region that holds fewer than spare_least
proc spare_places {} {
    set dbu [spare_dbu]
    set core [[ord::get_db_block] getCoreArea]
    set boxes [spare_blocked_boxes]
    set pieces [spare_row_pieces]
    set pitch [expr {round(sqrt($::spare_row_area_per_group) * $dbu)}]
    set places {}
    for {set ty [$core yMin]} {$ty < [$core yMax]} {incr ty $pitch} {
        for {set tx [$core xMin]} {$tx < [$core xMax]} {incr tx $pitch} {
            set tx1 [expr {min($tx + $pitch, [$core xMax])}]
            set ty1 [expr {min($ty + $pitch, [$core yMax])}]
            set free 0.0
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                set w [expr {min($x1, $tx1) - max($x0, $tx)}]
                set h [expr {min($y1, $ty1) - max($y0, $ty)}]
                if {$w > 0 && $h > 0} { set free [expr {$free + double($w) * $h}] }
            }
            if {$free < 0.5 * $pitch * $pitch} continue
            set cx [expr {($tx + $tx1) / 2}]
            set cy [expr {($ty + $ty1) / 2}]
            set point [spare_free_point $cx $cy [expr {$pitch / 2.0 / $dbu}] $boxes]
            if {$point ne ""} { lappend places $point }
        }
    }
    puts [format "Spare cells: %.0f um2 of row area outside the memories and halos, %d groups on a %.1f um grid" \
        [spare_row_area] [llength $places] [expr {double($pitch) / $dbu}]]

    # A group counts in a region only 2 um inside its box, because the box follows the registers, which
    # repair and legalizing still move a little
    set margin [expr {2 * $dbu}]
    foreach region $::spare_regions {
        set box [spare_region_box $region]
        lassign $box x0 y0 x1 y1
        set inner [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
        set inside [llength [lmap place $places { expr {[spare_inside $place $inner] ? 1 : [continue]} }]]
        set added 0
        while {$inside < $::spare_least} {
            # Spread the added groups along the box's longer side
            lassign $box x0 y0 x1 y1
            set fraction [expr {($inside + 1.0) / ($::spare_least + 1)}]
            if {$x1 - $x0 >= $y1 - $y0} {
                set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
                set y [expr {($y0 + $y1) / 2}]
            } else {
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
            }
            set point [spare_free_point $x $y 5 $boxes]
            if {$point eq "" || ![spare_inside $point $box]} { error "spare region [lindex $region 0]: no free row point" }
            lappend places $point
            incr inside
            incr added
        }
        puts [format "Spare cells: region %s, box %.1f %.1f %.1f %.1f um, %d groups (%d added)" [lindex $region 0] \
            {*}[lmap v $box { expr {double($v) / $dbu} }] $inside $added]
    }

    # Where the tiles at a channel's end are mostly memory, a row point can lie farther than spare_distance
    # from every group. Add a group at the farthest point until none does, with 3 um kept for legalizing.
    set reach [expr {($::spare_distance - 3.0) * $dbu}]
    set points {}
    foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        set first_x [expr {[$core xMin] + (($px0 - [$core xMin] + $dbu - 1) / $dbu) * $dbu}]
        for {set y [expr {[$core yMin] + (($py0 - [$core yMin] + $dbu - 1) / $dbu) * $dbu}]} {$y < $py1} {incr y $dbu} {
            for {set x $first_x} {$x <= $px1} {incr x $dbu} { lappend points $x $y }
        }
    }
    set nearest {}
    foreach {x y} $points {
        set best -1
        foreach place $places {
            lassign $place gx gy
            set d [expr {double($x - $gx) * ($x - $gx) + double($y - $gy) * ($y - $gy)}]
            if {$best < 0 || $d < $best} { set best $d }
        }
        lappend nearest $best
    }
    set added 0
    while 1 {
        set worst -1
        set index 0
        foreach d $nearest {
            if {$d > $worst} {
                set worst $d
                set worst_index $index
            }
            incr index
        }
        if {$worst <= $reach * $reach} break
        set x [lindex $points [expr {2 * $worst_index}]]
        set y [lindex $points [expr {2 * $worst_index + 1}]]
        set point [spare_free_point $x $y 5 $boxes]
        if {$point eq ""} { error [format "spare cells: no free row point near %.1f %.1f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] }
        lappend places $point
        incr added
        lassign $point gx gy
        set index 0
        set updated {}
        foreach {x y} $points d $nearest {
            set new [expr {double($x - $gx) * ($x - $gx) + double($y - $gy) * ($y - $gy)}]
            lappend updated [expr {min($d, $new)}]
        }
        set nearest $updated
    }
    puts [format "Spare cells: %d groups added where a row point lay over %.0f um from every group, %d points" \
        $added [expr {$reach / $dbu}] [expr {[llength $points] / 2}]]
    return $places
}

# Make one group at a point: the flops and ties on one row, the gates on the row above, centred on the point.
# Every input goes to the group's TIELO at once, and every cell is set dont_touch.
proc spare_group {block index point} {
    set dbu [spare_dbu]
    set name [format "spare_%02d" $index]
    lassign $point x y
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set rows {{} {}}
    set cells {}
    foreach {kind master_name count} $::spare_group {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spare cell $master_name not found" }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$n]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} { $iterm connect $low }
            }
            if {[string match TIELO* $master_name]} { [$inst findITerm L] connect $low }
            if {[string match TIEHI* $master_name]} { [$inst findITerm H] connect $high }
            $inst setDoNotTouch 1
            set row [expr {[$master isSequential] || [string match TIE* $master_name] ? 0 : 1}]
            lset rows $row [concat [lindex $rows $row] [list $inst]]
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    set row_height [expr {round(0.27 * $dbu)}]
    foreach row {0 1} {
        set width 0
        foreach inst [lindex $rows $row] { incr width [[$inst getMaster] getWidth] }
        set cx [expr {$x - $width / 2}]
        set cy [expr {$y + ($row - 1) * $row_height}]
        foreach inst [lindex $rows $row] {
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
            incr cx [[$inst getMaster] getWidth]
        }
    }
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set places [spare_places]
    set index 0
    foreach point $places {
        spare_group $block $index $point
        incr index
    }
    set cells 0
    foreach {kind master count} $::spare_group { incr cells $count }
    puts "Spare cells: $index groups of $cells cells, [expr {$index * $cells}] cells, inputs tied and dont_touch"
}

# After the stage's detailed placement: hold each spare where it was legalized
proc fix_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
}

# The spares of a database, one line each: name, cell, place, orientation, dont_touch
proc spare_lines {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst isDoNotTouch]]
    }
    return [lsort -index 0 $lines]
}

# Count the spares of a stage into its folder, and stop the stage if any spare of the tree stage's list was
# removed, changed cell, moved or lost dont_touch. The tree stage writes the list that the others compare with.
proc spare_census {folder} {
    set lines [spare_lines]
    if {![spares_on] || ![info exists ::clock_tree_built]} {
        if {[llength $lines]} { error "spare cells are off or the tree is not built, but the database holds [llength $lines] spares" }
        return
    }
    set out [open $folder/spares.txt w]
    foreach line $lines { puts $out $line }
    close $out
    set reference [file join [file dirname $folder] cts spares.txt]
    if {[file normalize $reference] eq [file normalize $folder/spares.txt]} {
        puts "Spare cells: [llength $lines] written as the reference for later stages"
        return
    }
    if {![file exists $reference]} { error "spare cells: no reference list $reference" }
    set handle [open $reference]
    set wanted [split [string trim [read $handle]] "\n"]
    close $handle
    set now [dict create]
    foreach line $lines { dict set now [lindex $line 0] $line }
    set missing 0
    set changed 0
    foreach line $wanted {
        set name [lindex $line 0]
        if {![dict exists $now $name]} {
            if {$missing < 5} { puts "Spare cells: $name was removed" }
            incr missing
        } elseif {[dict get $now $name] ne $line} {
            if {$changed < 5} { puts "Spare cells: $name is now [dict get $now $name], was $line" }
            incr changed
        }
    }
    puts "Spare cells: [llength $lines] in this stage, [llength $wanted] in the tree stage's list, $missing removed,\
          $changed resized, moved or no longer dont_touch"
    if {$missing || $changed || [llength $lines] != [llength $wanted]} { error "spare cells changed in this stage" }
}
