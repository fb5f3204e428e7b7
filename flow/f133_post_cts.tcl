set flow_dir [file dirname [info script]]
set block [ord::get_db_block]

# CLOCK ARRIVALS
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_output {inst} {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [$inst findITerm GCLK]
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        return [$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
    }
    return ""
}

proc rise_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    # The flow's session holds both corners, and the slow one is timed.
    if {[catch {with_output_to_variable text {report_arrival -scene slow -digits 6 $pin}}]} {
        with_output_to_variable text {report_arrival -digits 6 $pin}
    }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# levels {net level parity}: clock cells from a root net to each net below,
# and registers by depth
proc walk {root_net start_level} {
    set levels [dict create [$root_net getName] [list $root_net $start_level 0]]
    set registers {}
    set pending [list [list $root_net $start_level 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [clock_output $inst]
            if {$output ne "" && [[$iterm getMTerm] getName] in {A CLK} && [$output getNet] ne "NULL"} {
                set next [$output getNet]
                set flip [expr {[string match *inv* [[$inst getMaster] getName]] ? !$parity : $parity}]
                dict set levels [$next getName] [list $next [expr {$level + 1}] $flip]
                lappend pending [list $next [expr {$level + 1}] $flip]
            } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [list $iterm $level]
            }
        }
    }
    return [list $levels $registers]
}

proc register_depths {} {
    set block [ord::get_db_block]
    lassign [walk [[$block findBTerm core_clk] getNet] 0] - registers
    return $registers
}

proc depth_range {registers} {
    set depths [lsort -integer [lmap entry $registers {lindex $entry 1}]]
    list [lindex $depths 0] [lindex $depths end]
}

# INVERTER PAIRS ON THE DEEPEST BRANCHES
# The builder repeats long trunks with pairs of inverters, and the far
# west end (the sample FIFO's core side) lies a pair deeper than the rest.
# While the core_clk registers span more than two clock cells in depth, a
# pair on the way to a deepest register becomes one buffer of the second
# inverter's strength, which takes one cell off every register below it.
# The sort channel's tap is still off the tree here, so this and the next
# step see the main tree alone.
proc inverter_pair {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set second [$driver getInst]
        set input [$second findITerm A]
        if {$input eq "NULL"} {
            set input [$second findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set between [$input getNet]
        set first ""
        foreach candidate [$between getITerms] {
            if {[$candidate isOutputSignal]} {
                set first [$candidate getInst]
            }
        }
        if {$first ne "" && [string match sg13g2_inv_* [[$first getMaster] getName]]
                && [string match sg13g2_inv_* [[$second getMaster] getName]]
                && [llength [$between getITerms]] == 2} {
            return [list $first $second $between]
        }
        set net $between
    }
    return ""
}

set merged 0
while {1} {
    set registers [register_depths]
    lassign [depth_range $registers] low high
    if {$high - $low <= 2} {
        break
    }
    set pair ""
    foreach entry $registers {
        if {[lindex $entry 1] == $high} {
            set pair [inverter_pair [lindex $entry 0]]
            if {$pair ne ""} {
                break
            }
        }
    }
    if {$pair eq ""} {
        puts "clock pairs: registers $low to $high cells deep, no inverter pair left on the deepest branches"
        break
    }
    lassign $pair first second between
    regexp {_(\d+)$} [[$second getMaster] getName] -> strength
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$strength] clock_pair_$merged]
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    set source [[$first findITerm A] getNet]
    set target [[$second findITerm Y] getNet]
    [$first findITerm A] disconnect
    [$second findITerm Y] disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $target
    odb::dbInst_destroy $first
    odb::dbInst_destroy $second
    odb::dbNet_destroy $between
    incr merged
}
lassign [depth_range [register_depths]] low high
puts "clock pairs: $merged inverter pairs made buffers, core_clk registers $low to $high clock cells deep"

# SHALLOWEST LEAVES
# The builder also hangs some leaves one level higher than their
# neighbours. On the grade's tree of the present RTL, 154 registers lay
# 8 cells deep, against 9 for most and 11 under one clock gate, which no
# inverter pair could mend. Those registers were also the main tree's
# earliest (1.70 to 1.77 ns at placement, mean 1.82 ns). While the spread is over two cells,
# each leaf buffer above a shallowest register gets a buffer of its own
# strength in front of it, which adds one cell and about 0.1 ns to that
# leaf's registers only. Leaves that drive a clock cell or an SRAM pin are
# left alone, since more than their own registers would move.
set padded 0
while {1} {
    set registers [register_depths]
    lassign [depth_range $registers] low high
    if {$high - $low <= 2} {
        break
    }
    set leaves [dict create]
    foreach entry $registers {
        if {[lindex $entry 1] == $low} {
            set net [[lindex $entry 0] getNet]
            dict set leaves [$net getName] $net
        }
    }
    set added 0
    foreach net [dict values $leaves] {
        set driver ""
        set own 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [clock_output $inst] ne "")} {
                set own 0
            }
        }
        if {!$own || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        set input [$driver findITerm A]
        set source [$input getNet]
        set buffer [odb::dbInst_create $block [$driver getMaster] clock_leaf_pad_$padded]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set between [odb::dbNet_create $block clock_leaf_pad_${padded}_net]
        $between setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $between
        $input connect $between
        incr padded
        incr added
    }
    if {!$added} {
        puts "clock pads: registers $low to $high cells deep, no leaf of its own above the shallowest registers"
        break
    }
}
if {$merged || $padded} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
set main_registers [register_depths]
lassign [depth_range $main_registers] low high
puts "clock pads: $padded leaf buffers padded, core_clk registers $low to $high clock cells deep"

# SORT CHANNEL TAP ON THE MAIN TREE
# The tap goes on a main tree net of the root's polarity with room for one
# more load, so that the channel's registers lie as deep as the others
# (the least spread of clock cells that the main tree allows) and arrive
# nearest the others' mean. The channel tree's six cells below the tap
# take only 0.73 ns, where the main tree spends 0.2 ns a level, so the
# tap needs a net of about 1.08 ns at level 3 or 4. On the same tree the
# nearest such nets lay 650 to 700 um from the tap, and within 400 um the
# best hang left the channel 0.50 ns early. The reach is therefore 700 um, a
# single wire of about the main tree's own buffer spacing (600 um).
set channel_reach 700
set tap [$block findInst clock_tap_channel]
set tap_input [$tap findITerm A]
lassign [walk [[$block findBTerm core_clk] getNet] 0] main_levels main_registers
lassign [walk [[$tap findITerm X] getNet] 0] - channel_registers
# Hooks run inside a procedure, so the list that channel_mean reads is global.
set ::channel_registers $channel_registers
set channel_depths [lsort -integer -unique [lmap entry $channel_registers {lindex $entry 1}]]
lassign [depth_range $main_registers] main_low main_high
set main_mean 0.0
foreach entry $main_registers {
    set main_mean [expr {$main_mean + [rise_arrival [lindex $entry 0]]}]
}
set main_mean [expr {$main_mean / [llength $main_registers]}]

proc channel_mean {} {
    global channel_registers
    set sum 0.0
    foreach entry $channel_registers {
        set sum [expr {$sum + [rise_arrival [lindex $entry 0]]}]
    }
    expr {$sum / [llength $channel_registers]}
}

puts "clock channel: main registers $main_low to $main_high cells deep, channel tree [lindex $channel_depths 0] to [lindex $channel_depths end] below the tap"
lassign [$tap getLocation] tap_x tap_y
set candidates {}
dict for {name entry} $main_levels {
    lassign $entry net level parity
    if {$parity || $level == 0} {
        continue
    }
    set depth_low [expr {min($main_low, $level + 1 + [lindex $channel_depths 0])}]
    set depth_high [expr {max($main_high, $level + 1 + [lindex $channel_depths end])}]
    set spread [expr {$depth_high - $depth_low}]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$loads >= 8 || $driver eq "" || [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > $channel_reach} {
        continue
    }
    lappend candidates [list $net $level $distance $spread]
}
if {![llength $candidates]} {
    error "clock channel: no main tree net with room for the channel tap within $channel_reach um"
}
# Only the nets that give the least spread of depths are kept.
set least [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 3}]]
set candidates [lmap candidate $candidates {expr {[lindex $candidate 3] == $least ? $candidate : [continue]}}]

# Each candidate is hung in turn, since at this reach the tap's own wire
# adds delay to the channel and load to the net's other branches.
set best ""
foreach candidate $candidates {
    lassign $candidate net level distance
    $tap_input connect $net
    estimate_parasitics -placement
    set mean [channel_mean]
    $tap_input disconnect
    set error [expr {abs($mean - $main_mean)}]
    puts [format "clock channel: trial on %s (%d cells from the pin, %.0f um away), channel mean %.3f ns" \
        [$net getName] $level $distance $mean]
    if {$best eq "" || $error < [lindex $best 3]} {
        set best [list $net $level $distance $error]
    }
}
lassign $best net level distance
$tap_input connect $net
estimate_parasitics -placement
puts [format "clock channel: tap hung on %s (%d cells from the pin, %.0f um away), channel registers %d to %d cells deep, main %d to %d; channel mean %.3f ns, main %.3f ns" \
    [$net getName] $level $distance [expr {$level + 1 + [lindex $channel_depths 0]}] \
    [expr {$level + 1 + [lindex $channel_depths end]}] $main_low $main_high [channel_mean] $main_mean]

source $flow_dir/post_cts.tcl

# CLOCK WIRES ABOVE THE LEAVES
# Nets that drive only clock cells get double spacing on the trunk and
# branch layers, so that the crosstalk bound sees little coupling on the
# clock side. The leaves keep the default rule, to keep pin access.
set block [ord::get_db_block]
create_ndr -name clock_double_space -spacing {Metal4:Metal5 *2}
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || !([regexp {^sg13g2_(buf|inv)_} [$master getName]]
                || [$master findMTerm GCLK] ne "NULL")} {
            set leaf 1
            break
        }
    }
    if {$loads && !$leaf} {
        assign_ndr -ndr clock_double_space -net [$net getName]
        incr ruled
    }
}
puts "clock wires: $ruled nets above the leaves take double spacing on Metal4 and Metal5"
