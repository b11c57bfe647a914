# Clock trees, memory clocks and repair at both corners

set timing_corners {slow fast}
source flow/load.tcl
source $::settings/cts.tcl

load_design $::env(PLACE_DB)
load_constraints
set block [ord::get_db_block]

# Take the memory clock pins off their nets, so that the builder puts no macro tree beside the register tree
set held_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend held_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Held [llength $held_pins] memory clock pins"

# Build the trees
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell \
    -max_skew $tree_skew -max_sink_slew $tree_sink_slew

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Move each tree's root inverter next to its clock pin, so that the port drives one short net
foreach port {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        puts "Warning: $port drives [llength $loads] pins, no root to move"
        continue
    }
    set root [[lindex $loads 0] getInst]
    lassign [centre [$bterm getBBox]] x y
    set die [$block getDieArea]
    set margin [expr {2 * $dbu}]
    set x [expr {min(max($x, [$die xMin] + $margin), [$die xMax] - $margin - [[$root getMaster] getWidth])}]
    set y [expr {min(max($y, [$die yMin] + $margin), [$die yMax] - $margin - [[$root getMaster] getHeight])}]
    $root setLocation $x $y
    puts "$port: root [$root getName] moved to the pin"
}

# Put the buffers that the settings ask for between a port and its root, at the pin
if {[info exists clock_port_buffers]} {
    dict for {port cell} $clock_port_buffers {
        set port_net [[$block findBTerm $port] getNet]
        set root_input [lindex [$port_net getITerms] 0]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_port_buffer_$port]
        set buffer_net [odb::dbNet_create $block clock_port_$port]
        $buffer_net setSigType CLOCK
        $root_input disconnect
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $buffer_net
        $root_input connect $buffer_net
        $buffer setLocation {*}[[$root_input getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "$port: $cell ahead of the root"
    }
}

# Leaf drivers of a tree: the clock cells under a net whose output nets reach register clock pins
proc leaf_drivers {net} {
    set leaves {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential]} {
                    set driver [$net getFirstOutput]
                    if {$driver ne "NULL"} { dict set leaves [[$driver getInst] getName] [$driver getInst] }
                    continue
                }
                if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $leaves]
}

# Hang the memory clock pins on the register tree: each memory gets a copy of the nearest leaf driver of its
# clock, on the same parent net, so that it sees the flops' latency. A template bank's two pins share one.
set groups {}
foreach held $held_pins {
    lassign $held iterm net_name
    dict lappend groups [list [[$iterm getInst] getName] $net_name] $iterm
}
set count 0
dict for {key iterms} $groups {
    lassign $key memory_name net_name
    set memory [$block findInst $memory_name]
    set net [$block findNet $net_name]
    lassign [centre [[lindex $iterms 0] getBBox]] pin_x pin_y

    set best ""
    set best_distance 0
    foreach leaf [leaf_drivers $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf driver on $net_name for $memory_name" }

    set input [lindex [lmap iterm [$best getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set output [lindex [lmap iterm [$best getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set cell [expr {[regexp {^(INV|CKINV)} [[$best getMaster] getName]] ? $memory_clock_inverter : $memory_clock_buffer}]
    # Give the driver and its net different names, because a Verilog netlist can't hold a cell and a wire of one name
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] memory_clock_driver_$count]
    set leaf_net [odb::dbNet_create $block memory_clock_$count]
    $leaf_net setSigType CLOCK
    [$driver findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$driver findITerm [[$output getMTerm] getName]] connect $leaf_net
    foreach iterm $iterms { $iterm connect $leaf_net }

    # Put the driver just off the memory's pin edge; legalizing finds it a site
    set box [$memory getBBox]
    set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    $driver setLocation $x $pin_y
    $driver setPlacementStatus PLACED
    puts [format "%s: %s on %s, copy of %s, %.1f um from it" $memory_name [join [lmap i $iterms { [$i getMTerm] getName }] " "] \
        $net_name [$best getName] [expr {double($best_distance) / $dbu}]]
    incr count
}

# Spare cells, where the settings ask for them: after the trees, so that no spare flop meets the builder, and
# legalized with the memory clock drivers, then held there
if {[spares_on]} { insert_spares }
detailed_placement
check_placement
if {[spares_on]} { fix_spares }

# Time the built trees: the port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set reports $::env(STAGE_DIR)
report_clock_skew > $reports/skew.txt
report_worst_slack -max > $reports/before_repair.txt
report_worst_slack -min >> $reports/before_repair.txt

# Repair setup, then hold, at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_corners $::env(STAGE_DIR) $timing_corners
save_stage $::env(STAGE_DIR) cts
