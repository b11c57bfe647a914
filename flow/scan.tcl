# Scan flops and chains

# Swap every plain flop for its scan twin. SDFH has QN only, as DFFHQN has, so D, CLK and QN carry over; the
# twin's SE goes to scan_en and SI is left for stitching.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { dict set nets $pin $net }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "Swapped $count flops for scan flops"
    return $count
}

# The output pin that drives a net, or the input port on it
proc net_driver {net} {
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} { return $port }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The flop behind a data pin, through buffers and inverters
proc data_source {pin} {
    set net [$pin getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} { return NULL }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(SDFH|DFF)} $master]} {
            return $inst
        } else {
            return NULL
        }
    }
    return NULL
}

# A chain in place order: up the west half of its strip and back down the east half, so that both ends lie
# near the scan ports on the south edge
proc order_chain {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# Stitch the scan flops into chains of one clock each, by location. The chains of a clock take strips of its
# flops from west to east.
proc stitch_scan_chains {chain_clocks} {
    set block [ord::get_db_block]
    set clocks {}
    foreach clock [lsort -unique $chain_clocks] { dict set clocks $clock {} }
    set domain_of {}
    set skipped 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set clock [clock_port [$inst findITerm CLK]]
        if {![dict exists $clocks $clock]} { incr skipped; continue }
        dict set domain_of $inst $clock
        lassign [$inst getLocation] x y
        dict lappend clocks $clock [list $inst $x $y]
    }
    if {$skipped} { puts "Warning: $skipped scan flops have no chain clock and stay out of the chains" }

    # First stages of synchronizers: flops that load another clock's flop
    set first_stages {}
    dict for {inst clock} $domain_of {
        set source [data_source [$inst findITerm D]]
        if {$source ne "NULL" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
            dict set first_stages $inst 1
        }
    }

    dict for {clock flops} $clocks {
        set chains [lsearch -all -exact $chain_clocks $clock]
        set by_x [lsort -real -index 1 $flops]
        set count [llength $chains]
        set strip 0
        foreach chain $chains {
            set first [expr {$strip * [llength $by_x] / $count}]
            set last [expr {($strip + 1) * [llength $by_x] / $count - 1}]
            incr strip
            set order [order_chain [lrange $by_x $first $last]]

            # End no chain on a synchronizer's first stage: swap in the nearest flop before it that is none
            for {set end [expr {[llength $order] - 1}]} {$end >= 0} {incr end -1} {
                if {![dict exists $first_stages [lindex $order $end]]} break
            }
            if {$end < 0} { error "chain $chain holds only first stages of synchronizers" }
            set tail [lindex $order end]
            lset order end [lindex $order $end]
            lset order $end $tail

            stitch_chain $chain $order
            puts "Chain $chain: $clock, [llength $order] flops"
        }
    }
}

# Wire one chain from scan_in to scan_out
proc stitch_chain {chain flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }
    foreach flop $flops {
        set scan_pin [$flop findITerm SI]
        if {[$scan_pin getNet] ne "NULL"} { $scan_pin disconnect }
        $scan_pin connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # Move the port off its tie net; a buffer left without loads goes too
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set driver [net_driver $old]
        if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 1 && $driver ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
        }
    }
    $port connect $previous
}
