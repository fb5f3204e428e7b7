# SORT CHANNEL FENCE
# The channel between the north and inner state rows, and the opening under
# ST2, hold the state update's insertion logic. Other units have no pin on
# the state macros, so the global placer is fenced: the state update inside,
# everything else outside. The fence is dropped again after global
# placement, since buffers and clock cells added later join no group and
# would be legalized out of the channel.
set block [ord::get_db_block]

# Macros of the state rows by instance path
proc state_macro {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq "u_state.u_state_ram$index.u_ram"} {
            return [$inst getBBox]
        }
    }
    error "no state macro u_state.u_state_ram$index.u_ram"
}
set north_first [state_macro 0]
set north_last [state_macro 2]
set inner_row [state_macro 3]
set channel_left [$north_first xMin]
set channel_right [$north_last xMax]
set channel_bottom [$inner_row yMax]
set channel_top [$north_first yMin]

# MEMBERS
# A cell belongs to the state update when it carries its name, or when all
# registers and macro pins that its output reaches through logic are the
# state update's own.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

proc is_state {inst} {
    string match {u_state.*} [string map {\\ ""} [$inst getName]]
}

# Units that a cell's output reaches, as a set of {state other}
proc reached_units {inst} {
    global reached
    if {[dict exists $reached $inst]} {
        return [dict get $reached $inst]
    }
    dict set reached $inst other
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            lappend units other
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[is_register $sink]} {
                lappend units [expr {[is_state $sink] ? "state" : "other"}]
            } else {
                lappend units {*}[reached_units $sink]
            }
        }
    }
    set units [lsort -unique $units]
    dict set reached $inst $units
    return $units
}

set ::reached {}
set members {}
set member_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
        continue
    }
    if {[is_register $inst]} {
        set inside [is_state $inst]
    } else {
        set inside [expr {[reached_units $inst] eq "state"}]
    }
    if {$inside} {
        lappend members $inst
        set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# FENCE
set region [odb::dbRegion_create $block sort_channel]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $channel_left $channel_bottom $channel_right $channel_top
set group [odb::dbGroup_create $region sort_channel]
foreach inst $members {
    $group addInst $inst
}
set fence_area [expr {double($channel_right - $channel_left) * ($channel_top - $channel_bottom) / $dbu / $dbu}]
puts [format "sort channel: %d cells of %.0f um2 fenced into %.1f x %.1f um at %.1f %.1f (%.0f%% of its area)" \
    [llength $members] $member_area [expr {double($channel_right - $channel_left) / $dbu}] \
    [expr {double($channel_top - $channel_bottom) / $dbu}] [expr {double($channel_left) / $dbu}] \
    [expr {double($channel_bottom) / $dbu}] [expr {100.0 * $member_area / $fence_area}]]
