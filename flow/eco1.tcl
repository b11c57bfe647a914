# Functional ECO: the patch's cones on a routed layout

set timing_corners {slow fast}
source flow/load.tcl
source $::settings/route.tcl
source flow/route_checks.tcl
source flow/scan.tcl

load_design $::env(START_DB)
set ::clock_tree_built 1
load_constraints
set reports $::env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# The patch: new flops, cone cells, the sources of the cones and the endpoints that they drive
source $::env(PATCH_TCL)

# Every cell of the start layout keeps its place and size
set start_cells {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} { dict set start_cells [$inst getName] 1 }
}
puts "ECO: [dict size $start_cells] cells in the start layout"

# Time the start layout on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners $reports $timing_corners
file rename -force $reports/summary.txt $reports/start.txt

## Edit: new cells and nets, cones joined to their sources, endpoints moved to the new cones
set net_of {}
proc eco_net {name} {
    global net_of block
    if {![dict exists $net_of $name]} {
        set net [odb::dbNet_create $block "eco1_net_[dict size $net_of]"]
        dict set net_of $name $net
    }
    return [dict get $net_of $name]
}

# Join a pin to a net, also where the net is kept from repair
proc eco_connect {iterm net} {
    set kept [$net isDoNotTouch]
    if {$kept} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$kept} { $net setDoNotTouch 1 }
}

# Map each source of the cones to the start layout's net
set ties 0
dict for {name source} $eco_sources {
    lassign $source kind instance pin
    switch $kind {
        register - memory {
            if {[dict exists $eco_new_flops $instance]} continue
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} { error "source $instance is not in the start layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_source_[dict size $net_of]"]
                [$inst findITerm $pin] connect $net
            }
            dict set net_of $name $net
        }
        port {
            set port [$block findBTerm $instance]
            if {$port eq "NULL"} { error "source port $instance is not in the start layout" }
            dict set net_of $name [$port getNet]
        }
        constant {
            set cell [expr {$instance ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create $block [$db findMaster $cell] "eco1_tie_$ties"]
            incr ties
            [$tie findITerm [expr {$instance ? "H" : "L"}]] connect [eco_net $name]
        }
        default { error "source $name of unknown kind $kind" }
    }
}

# A new flop keeps its netlist name, with the brackets escaped as in the names that the layout read
proc eco_escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# New flops, as scan flops like every other: SE on the nearest flop's scan enable, SI and CLK joined below
set new_cells {}
dict for {name entry} $eco_new_flops {
    lassign $entry master pins
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size vt]} { error "new flop $name is a $master" }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [eco_escaped $name]]
    dict for {pin net} $pins {
        if {$pin eq "CLK"} continue
        eco_connect [$flop findITerm $pin] [eco_net $net]
    }
    lappend new_cells $flop
}

# Cone cells
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [odb::dbInst_create $block [$db findMaster $master] eco1_$name]
    if {$cell eq "NULL"} { error "cannot create $name ($master)" }
    dict for {pin net} $pins { eco_connect [$cell findITerm $pin] [eco_net $net] }
    lappend new_cells $cell
}

# Endpoints: leave the old cone, join the new one
set moved_endpoints 0
foreach entry $eco_endpoints {
    lassign $entry instance pin net
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "endpoint $instance is not in the start layout" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    eco_connect $iterm [eco_net $net]
    incr moved_endpoints
}
puts "ECO: [llength $new_cells] cells and [dict size $net_of] nets added, $moved_endpoints endpoints moved"

# Sweep the gates that drive nothing any more, and the nets that join nothing
set removed {}
set physical {TAPCELL* FILLER* DECAP*}
for {set pass 0} {$pass < 50} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match SDF* [$master getName]]} continue
        # Spare cells drive nothing on purpose
        if {[$inst isDoNotTouch]} continue
        if {[lsearch -glob $physical [$master getName]] >= 0} continue
        set used 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getBTermCount] > 0} { set used 1; break }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { set used 1; break }
            }
            if {$used} break
        }
        if {$outputs && !$used} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend removed [$inst getName]
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] == 0} { odb::dbNet_destroy $net }
}
set file [open $reports/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "ECO: [llength $removed] dead cells removed"
save_stage $reports edit

## Place: new cells at the middle of what they connect to, legalized with every start cell locked
remove_fillers
set start_left {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_left $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach cell $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || ![$inst isPlaced]} continue
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} { lappend waiting $cell; continue }
        $cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $cell setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} { error "[llength $unplaced] new cells have nothing placed to go near" }
detailed_placement
check_placement
save_stage $reports place

## Scan and clock: each new flop joins the chain of its nearest flop of the same clock, ahead of that flop,
## and its clock leaf. The new flops are clocked straight from their port, so a leaf behind an engine's clock
## gate is passed over, and so is a leaf that clocks a memory, which is a bank's own driver.
proc clock_gated {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
proc leaf_clocks_memory {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}
set file [open $reports/flops.txt w]
dict for {name entry} $eco_new_flops {
    lassign $entry master pins clock
    set flop [$block findInst [eco_escaped $name]]
    lassign [$flop getLocation] fx fy
    set best ""
    set distance 1e30
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![dict exists $start_cells [$inst getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL" || [leaf_clocks_memory $leaf]} continue
        if {[clock_port [$inst findITerm CLK]] ne $clock || [clock_gated [$inst findITerm CLK]]} continue
        if {[[$inst findITerm SI] getNet] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$d < $distance} { set distance $d; set best $inst }
    }
    if {$best eq ""} { error "no scan flop of $clock near $name" }

    # Clock leaf and scan enable of the neighbour
    eco_connect [$flop findITerm CLK] [[$best findITerm CLK] getNet]
    eco_connect [$flop findITerm SE] [[$best findITerm SE] getNet]

    # Chain: what fed the neighbour's scan input -> new flop -> neighbour
    set scan_pin [$best findITerm SI]
    set feed [$scan_pin getNet]
    $scan_pin disconnect
    eco_connect [$flop findITerm SI] $feed
    eco_connect $scan_pin [[$flop findITerm QN] getNet]
    puts $file "$name $clock before [$best getName] at [format %.2f [expr {$distance / 1000.0}]] um, leaf [[[$best findITerm CLK] getNet] getName]"
}
close $file
save_stage $reports scan

## Repair on estimated wires of the new nets, with the start cells untouched
# Only the new cells and the data nets that they touch may change; the clock and scan enable nets stay. The
# cells and nets that the start layout keeps, such as spare cells and their ties, are kept again at the end.
set kept_cells [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set kept_nets [lmap net [$block getNets] {
    expr {[$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} ? $net : [continue]}
}]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_cells [lmap name [lsort -unique [concat [lmap cell $new_cells { $cell getName }] [lmap name [dict keys $eco_new_flops] { eco_escaped $name }]]] {
    $block findInst $name
}]
foreach cell $new_cells {
    unset_dont_touch [get_cells [$cell getName]]
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE}} continue
        unset_dont_touch [get_nets [$net getName]]
    }
}
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Lift the marks again: the fillers must join the supply nets, which a kept net refuses
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
foreach inst $kept_cells { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }
save_stage $reports repair

## Route what changed, fill and check
global_route -end_incremental
detailed_route -output_drc $reports/drc.txt -verbose 1
filler_placement $fill_cells
global_connect
check_placement
foreach {inst status} $start_left { $inst setPlacementStatus $status }
check_antennas -report_file $reports/antennas.txt
file delete $reports/drc_check.txt
detailed_route -check_only -output_drc $reports/drc_check.txt

set added 0
set file [open $reports/added.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr added
        puts $file [$inst getName]
    }
}
close $file
set file [open $reports/counts.txt w]
puts $file "cells_added $added\ncells_removed [llength $removed]"
close $file
puts "ECO: $added cells added, [llength $removed] removed"
save_stage $reports eco1
write_verilog $reports/$::top.v
write_checks $reports $timing_corners $reports/drc_check.txt
