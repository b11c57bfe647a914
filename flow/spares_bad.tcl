# Spare cells: a bad copy of a final layout

source flow/load.tcl
source flow/scan.tcl
source $::settings/spares.tcl

load_design $::env(SPARES_BAD_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kind $::env(SPARES_BAD_KIND)
set out [file join $::env(SPARES_BAD_DIR) $kind.odb]

# Move a spare pin to another net, or to none. The database refuses to rewire a dont_touch cell or net, so the
# flags are cleared around the change.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }
    if {$old ne "NULL"} { $old setDoNotTouch 1 }
    $inst setDoNotTouch 1
}

switch $kind {
    group {
        # Find the region with the fewest groups, by the groups' middles
        set groups [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d\d)_} [$inst getName] -> group]} { dict lappend groups $group $inst }
        }
        set fewest {}
        foreach region $spare_regions {
            set box [spare_region_box $region]
            set held {}
            dict for {group insts} $groups {
                set boxes [lmap inst $insts { $inst getBBox }]
                set x [expr {([tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]] + [tcl::mathfunc::max {*}[lmap b $boxes { $b xMax }]]) / 2}]
                set y [expr {([tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]] + [tcl::mathfunc::max {*}[lmap b $boxes { $b yMax }]]) / 2}]
                if {[spare_inside [list $x $y] $box]} { lappend held $group }
            }
            if {$fewest eq "" || [llength $held] < [llength [lindex $fewest 1]]} {
                set fewest [list [lindex $region 0] $held]
            }
        }
        lassign $fewest region held

        # Remove its first group: cells and tie nets
        set group [lindex [lsort $held] 0]
        set nets [lmap side {lo hi} { $block findNet spare_${group}_$side }]
        foreach net $nets { $net setDoNotTouch 0 }
        foreach inst [dict get $groups $group] {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
        foreach net $nets { odb::dbNet_destroy $net }
        puts "spares bad: removed group $group, one of [llength $held] in region $region"
    }
    floating {
        # Float the first input of group 00's first NAND2
        set iterm [[$block findInst spare_00_nand2_0] findITerm A]
        rewire $iterm NULL
        puts "spares bad: spare_00_nand2_0/A left floating"
    }
    clock {
        # Move group 00's first flop onto the clock net of the nearest core_clk register
        set flop [$block findInst spare_00_sdfh_0]
        lassign [$flop getLocation] fx fy
        set registers {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
            lassign [$inst getLocation] x y
            lappend registers [list [expr {abs($x - $fx) + abs($y - $fy)}] $clock_pin]
        }
        set leaf NULL
        foreach register [lsort -integer -index 0 $registers] {
            lassign $register distance clock_pin
            if {[clock_port $clock_pin] eq "core_clk"} {
                set leaf [$clock_pin getNet]
                break
            }
        }
        if {$leaf eq "NULL"} { error "no core_clk register found" }
        rewire [$flop findITerm CLK] $leaf
        puts [format "spares bad: spare_00_sdfh_0/CLK moved onto %s of %s, %.1f um away" [$leaf getName] \
            [[$clock_pin getInst] getName] [expr {double($distance) / $dbu}]]
    }
    default { error "unknown bad copy $kind" }
}

file mkdir $::env(SPARES_BAD_DIR)
write_db $out
puts "spares bad: wrote $out"
