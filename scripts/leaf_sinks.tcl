read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout_limit 8
set free_needed 18

# ASSOCIATION REGION
# Bounding box of the placed cells that keep the u_assoc name (its registers).
set region {}
foreach inst [$block getInsts] {
    if {![string match u_assoc.* [$inst getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $region]} {
        set region $corners
    }
    lassign $region x0 y0 x1 y1
    set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
if {![llength $region]} {
    puts "leaf sinks: no placed u_assoc cells in $::env(ODB_FILE)"
    exit 1
}
lassign $region x0 y0 x1 y1
puts [format "leaf sinks: association region (%.1f %.1f) to (%.1f %.1f) um" \
    [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}]]

# CLOCK NETWORK
# Followed from the clock ports through buffers, inverters and clock gates.
# A net is gated once a clock gate lies between it and its port.
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set pending {}
foreach port {core_clk link_clk} {
    lappend pending [list [[$block findBTerm $port] getNet] 0 ""]
}
set leaves {}
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gated driver
    set loads [loads_of $net]
    set sinks 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {sg13g2_(buf|inv)_} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set next_gated $gated
        } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
            set next_gated 1
        } else {
            incr sinks
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $next_gated $inst]
        }
    }
    if {$driver ne "" && [regexp {sg13g2_(buf|inv)_} [[$driver getMaster] getName]] && $sinks > 0} {
        lappend leaves [list [$net getName] $driver [llength $loads] $gated $net]
    }
}
if {![llength $leaves]} {
    puts "leaf sinks: no clock buffers drive registers, so there is no clock tree yet"
    exit 1
}

# INNER STATE ROW
# A leaf with its driver or registers on both sides of the row routes
# round it.
proc macro_box {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $path} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    puts "leaf sinks: no macro $path"
    exit 1
}
lassign [macro_box u_state.u_state_ram3.u_ram] row_west row_bottom - row_top
lassign [macro_box u_state.u_state_ram4.u_ram] - - row_east -

# LEAVES
set region_leaves 0
set ungated_leaves 0
set free 0
set most 0
set over {}
set across {}
foreach leaf $leaves {
    lassign $leaf name driver sinks gated net
    if {$sinks > $fanout_limit} {
        lappend over "$name ($sinks)"
    }
    set sides {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {$x > $row_west && $x < $row_east} {
            if {$y >= $row_top} {
                dict set sides above 1
            } elseif {$y < $row_bottom} {
                dict set sides below 1
            }
        }
    }
    if {[dict size $sides] == 2} {
        lappend across $name
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
    }
    incr region_leaves
    set most [expr {max($most, $sinks)}]
    if {!$gated} {
        incr ungated_leaves
        incr free [expr {max(0, $fanout_limit - $sinks)}]
    }
}

# RESULT
puts "leaf sinks: [llength $leaves] leaf nets, $region_leaves in the region ($ungated_leaves ungated), most sinks $most"
puts "leaf sinks: $free free sink positions on ungated leaves in the region (need $free_needed)"
puts "leaf sinks: [llength $over] leaves over the fanout limit of $fanout_limit [lrange $over 0 4]"
puts "leaf sinks: [llength $across] leaves with pins on both sides of the inner state row [lrange $across 0 4]"
if {$free < $free_needed || [llength $over] || [llength $across]} {
    puts "leaf sinks: FAIL"
    exit 1
}
puts "leaf sinks: PASS"
