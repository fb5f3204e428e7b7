read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# TABLE OF THE LAYOUT
# One Tcl list per record: cells and macros with place and master, the
# loads of every clock buffer, inverter and gate, and the pin shapes.
proc kind_of {master} {
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        return filler
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match -nocase *tap* [$master getName]]} {
        return tap
    }
    return cell
}

proc loads_of {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
    }
    lsort $loads
}

# Clock cells from the clock ports through buffers, inverters and gates
proc clock_cells {block} {
    set found {}
    set pending {}
    foreach port {core_clk link_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "eco moves: no clock port $port"
            exit 1
        }
        lappend pending [$bterm getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} {
                continue
            }
            set tree [regexp {^sg13g2_(buf|inv)_} [$master getName]]
            set gate [expr {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
            if {!$tree && !$gate} {
                continue
            }
            dict set found [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$bpin getPlacementStatus] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

set cells {}
set clocks [clock_cells $block]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [kind_of [$inst getMaster]] [$inst getPlacementStatus]]
}
set pins {}
foreach bterm [$block getBTerms] {
    dict set pins [$bterm getName] [pin_shapes $bterm]
}

# START TABLE
# Without a start table this run writes one. Fillers and taps are left out,
# since an ECO removes and inserts them again.
if {![info exists ::env(START_TABLE)] || $::env(START_TABLE) eq ""} {
    set table [open $::env(TABLE_FILE) w]
    set written 0
    dict for {name record} $cells {
        if {[lindex $record 4] in {filler tap}} {
            continue
        }
        puts $table [list cell $name {*}$record]
        incr written
    }
    dict for {name inst} $clocks {
        puts $table [list clock $name [loads_of $inst]]
    }
    dict for {name shapes} $pins {
        puts $table [list pin $name $shapes]
    }
    close $table
    puts "eco moves: start table of $::env(ODB_FILE), $written cells, [dict size $clocks] clock cells,\
        [dict size $pins] pins, in $::env(TABLE_FILE)"
    exit 0
}

if {![file readable $::env(START_TABLE)]} {
    puts "eco moves: no start table $::env(START_TABLE)"
    exit 1
}
set start_cells {}
set start_clocks {}
set start_pins {}
set table [open $::env(START_TABLE)]
while {[gets $table line] >= 0} {
    if {[catch {lassign $line type name} message] || $type ni {cell clock pin}} {
        puts "eco moves: unparsed line in $::env(START_TABLE): $line"
        exit 1
    }
    dict set start_${type}s $name [expr {$type eq "cell" ? [lrange $line 2 end] : [lindex $line 2]}]
}
close $table
if {![dict size $start_cells] || ![dict size $start_clocks] || ![dict size $start_pins]} {
    puts "eco moves: $::env(START_TABLE) lacks cells, clock cells or pins"
    exit 1
}

# COMPARISON
set max_moved $::env(MAX_MOVED)
set max_distance $::env(MAX_DISPLACEMENT)
foreach rule {far macro pin clock} {
    set offenders($rule) {}
}
set removed {}
set moved 0
set resized 0
set shifted {}
set largest 0
set largest_cell ""
set new_sinks 0

dict for {name record} $start_cells {
    lassign $record master x y orient kind
    if {![dict exists $cells $name]} {
        lappend removed $name
        if {$kind eq "macro"} {
            lappend offenders(macro) "$name removed"
        }
        continue
    }
    lassign [dict get $cells $name] now_master now_x now_y now_orient
    if {$kind eq "macro"} {
        if {$now_master ne $master || $now_x != $x || $now_y != $y || $now_orient ne $orient} {
            lappend offenders(macro) "$name $master $x $y $orient now $now_master $now_x $now_y $now_orient"
        }
        continue
    }
    if {$now_master ne $master} {
        incr resized
    }
    if {$now_x == $x && $now_y == $y && $now_orient eq $orient} {
        continue
    }
    incr moved
    if {[llength $shifted] < 5} {
        lappend shifted $name
    }
    set distance [expr {double(abs($now_x - $x) + abs($now_y - $y)) / $micron}]
    if {$distance > $largest} {
        set largest $distance
        set largest_cell $name
    }
    if {$distance > $max_distance} {
        lappend offenders(far) [format "%s %.2f um" $name $distance]
    }
}
dict for {name record} $cells {
    if {[lindex $record 4] eq "macro" && ![dict exists $start_cells $name]} {
        lappend offenders(macro) "$name added"
    }
}

# Clock cells keep their place, master and sinks. A load that did not exist
# in the start layout may join a leaf, since the ECO flops must hang on one.
dict for {name loads} $start_clocks {
    lassign [dict get $start_cells $name] master x y orient
    if {![dict exists $clocks $name]} {
        lappend offenders(clock) "$name removed from the clock network"
        continue
    }
    lassign [dict get $cells $name] now_master now_x now_y now_orient
    if {$now_master ne $master || $now_x != $x || $now_y != $y || $now_orient ne $orient} {
        lappend offenders(clock) "$name $master $x $y $orient now $now_master $now_x $now_y $now_orient"
    }
    set now_loads [loads_of [dict get $clocks $name]]
    set lost {}
    foreach load $loads {
        if {$load ni $now_loads} {
            lappend lost $load
        }
    }
    set gained {}
    foreach load $now_loads {
        if {$load in $loads} {
            continue
        }
        if {[dict exists $start_cells [string range $load 0 [string last / $load]-1]]} {
            lappend gained $load
        } else {
            incr new_sinks
        }
    }
    if {[llength $lost] || [llength $gained]} {
        lappend offenders(clock) "$name sinks lost [lrange $lost 0 2] gained [lrange $gained 0 2]"
    }
}

dict for {name shapes} $start_pins {
    if {![dict exists $pins $name]} {
        lappend offenders(pin) "$name removed"
    } elseif {[dict get $pins $name] ne $shapes} {
        lappend offenders(pin) "$name shapes [lrange $shapes 0 1] now [lrange [dict get $pins $name] 0 1]"
    }
}
dict for {name shapes} $pins {
    if {![dict exists $start_pins $name]} {
        lappend offenders(pin) "$name added"
    }
}

set added 0
set added_clocks 0
dict for {name record} $cells {
    if {[lindex $record 4] ni {filler tap} && ![dict exists $start_cells $name]} {
        incr added
        if {[dict exists $clocks $name]} {
            incr added_clocks
        }
    }
}

# RESULT
puts "eco moves: $::env(ODB_FILE) against $::env(START_TABLE)"
puts "eco moves: cells added $added ($added_clocks on the clock network), removed [llength $removed],\
    resized $resized, moved $moved (limit $max_moved)"
puts [format "eco moves: largest displacement %.2f um (limit %.1f um, Manhattan)%s" $largest $max_distance \
    [expr {$largest_cell eq "" ? "" : " at $largest_cell"}]]
if {[llength $removed]} {
    puts "eco moves: removed [lrange $removed 0 9]"
}
puts "eco moves: new cells on existing clock cells $new_sinks"
set failed 0
if {$moved > $max_moved} {
    puts "eco moves: FAIL $moved cells moved, more than $max_moved"
    foreach name $shifted {
        puts "eco moves:   $name"
    }
    set failed 1
}
foreach {rule text} {far "moved further than $max_distance um" macro "macros changed" pin "pins changed"
        clock "clock cells changed"} {
    if {[llength $offenders($rule)]} {
        puts "eco moves: FAIL [llength $offenders($rule)] [subst $text]"
        foreach offender [lrange $offenders($rule) 0 4] {
            puts "eco moves:   $offender"
        }
        set failed 1
    }
}
if {$failed} {
    puts "eco moves: FAIL"
    exit 1
}
