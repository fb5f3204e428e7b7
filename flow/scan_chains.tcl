# SCAN CHAINS
# Stitched once the first global placement has put every flop near its
# logic. Chains 0 and 1 shift on link_clk and chains 2 to 15 on core_clk,
# so that each scan port is timed against one clock. A domain's flops are
# cut into horizontal bands of equal count, and each chain runs east along
# one band and back west along the next, so that it starts and ends near
# its pins on the west edge.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Clock port of a net, followed back through buffers, inverters and clock
# gates. A gate's enable and test enable are not clock inputs.
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {GATE SCE}} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# FLOPS BY DOMAIN
set root_of {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $root_of $key]} {
        dict set root_of $key [clock_port $clock_net]
    }
    set root [dict get $root_of $key]
    if {$root ni {core_clk link_clk}} {
        error "scan flop [$inst getName] is clocked from '$root', not from core_clk or link_clk"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAINS PER DOMAIN
set chain_limit 550                 ;# "about 500", as the floorplan check reads it
set first_chain {link_clk 0 core_clk 2}
set shares {link_clk 2 core_clk 14}
dict for {root count} $shares {
    if {![dict exists $domains $root]} {
        error "scan chains: no scan flop is clocked from $root"
    }
    set size [llength [dict get $domains $root]]
    if {$size > $count * $chain_limit} {
        error "scan chains: $size $root flops do not fit in $count chains of at most $chain_limit"
    }
}

# ORDER BY LOCATION
set chains {}
dict for {root flops} $domains {
    set count [dict get $shares $root]
    set flops [lsort -integer -index 2 $flops]
    set size [llength $flops]
    set bands [expr {2 * $count}]
    for {set index 0} {$index < $count} {incr index} {
        set chain {}
        foreach band [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
            set first [expr {$band * $size / $bands}]
            set last [expr {($band + 1) * $size / $bands - 1}]
            set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
            foreach flop [lsort -integer $order -index 1 [lrange $flops $first $last]] {
                lappend chain [lindex $flop 0]
            }
        }

        # A chain must not end on the first stage of a synchronizer, whose Q
        # would then reach scan_out. Swap in the last flop that is not one.
        set end [expr {[llength $chain] - 1}]
        for {set position $end} {$position >= 0} {incr position -1} {
            if {![string match *first_stage* [[lindex $chain $position] getName]]} {
                break
            }
        }
        if {$position < 0} {
            error "scan chain of $root holds only synchronizer first stages"
        }
        set swapped [lindex $chain $position]
        lset chain $position [lindex $chain $end]
        lset chain $end $swapped

        set middle [lindex $flops [expr {(2 * $index + 1) * $size / $bands}] 2]
        dict lappend chains $root [list $middle $chain]
    }
}

# STITCHING
# Within each domain, chains are numbered from south to north, in the order
# of their pins on the west edge. The tie cell on each scan output gives
# way to a buffer from the last flop.
set buffer_master [$db findMaster sg13g2_buf_1]
set ordered {}
dict for {root entries} $chains {
    set index [dict get $first_chain $root]
    foreach entry [lsort -integer -index 0 $entries] {
        lappend ordered [list $index $root [lindex $entry 1]]
        incr index
    }
}
foreach entry $ordered {
    lassign $entry index root chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no port scan_in\[$index\] or scan_out\[$index\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }

    foreach flop $chain {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$flop findITerm Q] getNet]
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
        } elseif {[$iterm isOutputSignal]} {
            error "scan_out\[$index\] is driven by [$driver getName]"
        }
    }
    set last [lindex $chain end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED

    puts [format "scan chain %2d: %-8s %4d flops, last %s" $index $root [llength $chain] \
        [$last getName]]
}

# The new buffers need their supply pins joined.
global_connect
