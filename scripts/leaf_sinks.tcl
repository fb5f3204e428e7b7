set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set fanout_limit 8
set free_needed 18

# SLEW ROOM
# A free position counts only where a register 10 um from the leaf's
# nearest pin keeps the leaf's slew at the slow corner within 0.215 ns,
# the bound that the second change joins leaves by (its script gives the
# reason and the estimate). Leaf slew and load are timed on the slow
# corner's parasitics: sign-off's SPEF, the flow's extraction of a routed
# stage, or the placement's estimate before routing.
set slew_bound 0.215
set near_um 10.0
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} elseif {$::env(PARASITICS) eq "extracted"} {
    source flow/corner_parasitics.tcl
    close [file tempfile spef .spef]
    extract_corner slow_1p08V_125C $spef $spef.rules
    read_spef $spef
    file delete -force $spef $spef.rules
} else {
    read_spef $::env(PARASITICS)
}
proc lib_pin_cap {master pin} {
    set lib_pins [get_lib_pins -quiet */$master/$pin]
    if {![llength $lib_pins]} {
        puts "leaf sinks: no library pin $master/$pin"
        exit 1
    }
    return [get_property [lindex $lib_pins 0] capacitance]
}
set clock_pin_cap [lib_pin_cap sg13g2_sdfrbpq_1 CLK]
# Wire capacitance per micron, from the leaves themselves (below)
set leaf_wire_cap 0.0
set leaf_wire_length 0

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
        set slew 0.0
        set pin_cap 0.0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set pin_cap [expr {$pin_cap + [lib_pin_cap $master [[$iterm getMTerm] getName]]}]
            if {![regexp {sg13g2_(buf|inv)_|lgcp} $master]} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        set cap [expr {[[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max] * 1e12}]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set leaf_wire_cap [expr {$leaf_wire_cap + $cap - $pin_cap}]
            incr leaf_wire_length [$wire getLength]
        }
        lappend leaves [list [$net getName] $driver [llength $loads] $gated $net $slew $cap]
    }
}
if {![llength $leaves]} {
    puts "leaf sinks: no clock buffers drive registers, so there is no clock tree yet"
    exit 1
}

if {$::env(PARASITICS) eq "placement" || $leaf_wire_length == 0} {
    # Before routing, the placement's estimate of 0.16 fF per micron
    # stands in; it is the mean of the routed leaves of release 1.1.
    set wire_cap_per_um 0.00016
} else {
    set wire_cap_per_um [expr {$leaf_wire_cap / (double($leaf_wire_length) / $micron)}]
}
puts [format "leaf sinks: slow corner on %s parasitics, leaf wire %.3f fF/um" \
    [expr {$::env(PARASITICS) in {placement extracted} ? $::env(PARASITICS) : "sign-off's"}] [expr {$wire_cap_per_um * 1e3}]]

# slew_room SINKS SLEW CAP: registers that the leaf takes within the
# fanout limit and the slew bound, each 10 um from the leaf
proc slew_room {sinks slew cap} {
    set room 0
    set extra 0.0
    while {$sinks + $room < $::fanout_limit} {
        set extra [expr {$extra + $::clock_pin_cap + $::wire_cap_per_um * $::near_um}]
        if {$cap <= 0 || $slew * ($cap + $extra) / $cap > $::slew_bound} {
            break
        }
        incr room
    }
    return $room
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
set room 0
set most 0
set over {}
set across {}
foreach leaf $leaves {
    lassign $leaf name driver sinks gated net slew cap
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
        incr room [slew_room $sinks $slew $cap]
    }
}

# RESULT
puts "leaf sinks: [llength $leaves] leaf nets, $region_leaves in the region ($ungated_leaves ungated), most sinks $most"
puts "leaf sinks: $free sink positions under the fanout limit on ungated leaves in the region"
puts "leaf sinks: $room of them within the slew bound of $slew_bound ns at slow (need $free_needed)"
puts "leaf sinks: [llength $over] leaves over the fanout limit of $fanout_limit [lrange $over 0 4]"
puts "leaf sinks: [llength $across] leaves with pins on both sides of the inner state row [lrange $across 0 4]"
if {$room < $free_needed || [llength $over] || [llength $across]} {
    puts "leaf sinks: FAIL"
    exit 1
}
puts "leaf sinks: PASS"
