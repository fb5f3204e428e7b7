read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin $::env(ROOM_MARGIN)
set channel_limit $::env(CHANNEL_DENSITY_LIMIT)
set window [expr {30 * $micron}]
set reach [expr {15 * $micron}]
set failures 0

# ECO NEEDS
# Cells of each change as built, and their area in um2 before the margin.
# A gap counts only where the narrowest gate fits, and registers only in
# whole gaps of their own width.
set gate_area 10.0
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set narrowest [[[ord::get_db] findMaster sg13g2_inv_1] getWidth]
set flop_area 64.0
set flops(1) 0
set flops(2) 18
set needed(1) [expr {20 * $gate_area}]
set needed(2) [expr {$flops(2) * $flop_area + 78 * $gate_area}]

# INTERVALS
# Lists of {x0 x1} in database units, merged into sorted disjoint pieces.
proc merged {pieces} {
    set result {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece x0 x1
        if {[llength $result] && $x0 <= [lindex $result end 1]} {
            lset result end 1 [expr {max([lindex $result end 1], $x1)}]
        } else {
            lappend result [list $x0 $x1]
        }
    }
    return $result
}

proc overlap {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x0 < $x1} {
                lappend result [list $x0 $x1]
            }
        }
    }
    merged $result
}

proc without {pieces taken} {
    set result {}
    foreach piece $pieces {
        lassign $piece x0 x1
        foreach cut $taken {
            lassign $cut c0 c1
            if {$c1 <= $x0 || $c0 >= $x1} {
                continue
            }
            if {$c0 > $x0} {
                lappend result [list $x0 $c0]
            }
            set x0 [expr {max($x0, $c1)}]
        }
        if {$x0 < $x1} {
            lappend result [list $x0 $x1]
        }
    }
    return $result
}

proc length {pieces} {
    set total 0
    foreach piece $pieces {
        incr total [expr {[lindex $piece 1] - [lindex $piece 0]}]
    }
    return $total
}

# ROWS
# Row segments and the cells on them, by row index. Hard blockages take
# their part of a row away. Soft blockages (the macro halos) count as room,
# because they only steer the global placer.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_base [[$first_row getBBox] yMin]
foreach row [$block getRows] {
    set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - $row_base) / $row_height}] [list [$box xMin] [$box xMax]]
}

proc rows_under {y0 y1} {
    global row_base row_height
    set first [expr {int(floor(double($y0 - $row_base) / $row_height))}]
    set last [expr {int(ceil(double($y1 - $row_base) / $row_height)) - 1}]
    set indices {}
    for {set index $first} {$index <= $last} {incr index} {
        lappend indices $index
    }
    return $indices
}

set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach index [rows_under [$box yMin] [$box yMax]] {
        dict lappend blocked $index [list [$box xMin] [$box xMax]]
    }
}
dict for {index pieces} $rows {
    set pieces [merged $pieces]
    if {[dict exists $blocked $index]} {
        set pieces [without $pieces [merged [dict get $blocked $index]]]
    }
    dict set rows $index $pieces
}

proc is_filler {master} {
    regexp {^sg13g2_(fill|decap)_} [$master getName]
}

set used {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [is_filler [$inst getMaster]]} {
        continue
    }
    set box [$inst getBBox]
    foreach index [rows_under [$box yMin] [$box yMax]] {
        dict lappend used $index [list [$box xMin] [$box xMax]]
    }
}
dict for {index pieces} $used {
    dict set used $index [merged $pieces]
}

# AREA OF A REGION
# A region is a list of boxes {x0 y0 x1 y1}. A row belongs to a box when its
# middle lies inside, and box edges are widened to whole sites. Returns the
# row length, the free length and the free gaps in database units.
proc measure {boxes} {
    global rows used row_base row_height site_width
    set spans {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {int(floor(double($x0) / $site_width)) * $site_width}]
        set x1 [expr {int(ceil(double($x1) / $site_width)) * $site_width}]
        foreach index [rows_under $y0 $y1] {
            set middle [expr {$row_base + ($index + 0.5) * $row_height}]
            if {$middle >= $y0 && $middle <= $y1} {
                dict lappend spans $index [list $x0 $x1]
            }
        }
    }
    set row_length 0
    set free_length 0
    set gaps {}
    dict for {index pieces} $spans {
        if {![dict exists $rows $index]} {
            continue
        }
        set inside [overlap [merged $pieces] [dict get $rows $index]]
        set taken [expr {[dict exists $used $index] ? [dict get $used $index] : {}}]
        set free [without $inside $taken]
        incr row_length [length $inside]
        incr free_length [length $free]
        foreach gap $free {
            lappend gaps [list {*}$gap [expr {$row_base + $index * $row_height}]]
        }
    }
    list $row_length $free_length $gaps
}

# Free length in gaps where the narrowest gate fits
proc usable {gaps} {
    global narrowest
    set total 0
    foreach gap $gaps {
        set width [expr {[lindex $gap 1] - [lindex $gap 0]}]
        if {$width >= $narrowest} {
            incr total $width
        }
    }
    return $total
}

proc flop_slots {gaps} {
    global flop_master
    set slots 0
    foreach gap $gaps {
        incr slots [expr {([lindex $gap 1] - [lindex $gap 0]) / [$flop_master getWidth]}]
    }
    return $slots
}

proc um2 {length} {
    global row_height micron
    expr {double($length) * $row_height / $micron / $micron}
}

proc bloated {insts distance} {
    lmap inst $insts {
        set box [$inst getBBox]
        list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
            [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}]
    }
}

# Largest gap and the flops that fit into the gaps
proc gap_figures {gaps} {
    global site_width micron
    set widest {0 0 0}
    foreach gap $gaps {
        lassign $gap x0 x1 y
        if {$x1 - $x0 > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $gap
        }
    }
    lassign $widest x0 x1 y
    format "largest gap %d sites (%.1f um2) at %.2f %.2f um, room for %d flops in whole gaps" \
        [expr {($x1 - $x0) / $site_width}] [um2 [expr {$x1 - $x0}]] \
        [expr {double($x0) / $micron}] [expr {double($y) / $micron}] [flop_slots $gaps]
}

# SORT CHANNEL
# Found as the channel fence of the placement finds it: between the north
# row (ST0 to ST2) and the inner row (ST3).
proc state_macro {index} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq "u_state.u_state_ram$index.u_ram"} {
            return [$inst getBBox]
        }
    }
    puts "eco room: no state macro u_state.u_state_ram$index.u_ram"
    exit 1
}
set north_first [state_macro 0]
set north_last [state_macro 2]
set inner_row [state_macro 3]
set channel [list [$north_first xMin] [$inner_row yMax] [$north_last xMax] [$north_first yMin]]
lassign [measure [list $channel]] row_length free_length gaps
if {$row_length == 0} {
    puts "eco room: the sort channel holds no rows"
    exit 1
}
set density [expr {100.0 * ($row_length - $free_length) / $row_length}]
lassign $channel x0 y0 x1 y1
puts [format "eco room: sort channel %.1f x %.1f um at %.1f %.1f, density %.1f%% (limit %.0f%%), free %.0f um2 of %.0f um2" \
    [expr {double($x1 - $x0) / $micron}] [expr {double($y1 - $y0) / $micron}] \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
    $density $channel_limit [um2 $free_length] [um2 $row_length]]
puts "eco room: sort channel [gap_figures $gaps]"
if {$density > $channel_limit} {
    puts "eco room: FAIL sort channel density over $channel_limit%"
    incr failures
}

# TOUCHED CELLS
# Registers by name, whatever suffix synthesis gave them.
proc registers {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
                continue
            }
            if {[regexp "^${pattern}(\\$.*|_reg.*)?\$" [string map {\\ ""} [$inst getName]]]} {
                lappend found $inst
                incr matched
            }
        }
        if {!$matched} {
            puts "eco room: no register matches $pattern"
            exit 1
        }
    }
    return $found
}

proc loads_of {flops} {
    set loads {}
    foreach flop $flops {
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
    }
    lsort -unique $loads
}

set eco1_flops [registers {{u_state\.s5_charge\[\d+\]} {u_state\.s5_sat}}]
set eco1_loads [loads_of $eco1_flops]
set touched(1) [lsort -unique [concat $eco1_flops $eco1_loads]]
set detail(1) "[llength $eco1_flops] charge and saturation registers, [llength $eco1_loads] loads of their outputs"

# The second change's signals, as its script finds them
set eco2_flops [registers {{u_assoc\.s3_cluster} {u_assoc\.s3_ctx} {u_state\.s4_update}
    {u_slots\.context_busy\[[01]\]} {u_result\.report_ctx} {u_result\.phase\[[0-2]\]} {u_result\.stage_valid}
    {u_result\.frame_open} {u_parser\.rb_valid} {u_result\.pending_abort\[[01]\]} {u_result\.stage_data\[2[1-8]\]}}]
set touched(2) $eco2_flops
set detail(2) "[llength $eco2_flops] registers whose signals it takes or drives"

# ROOM AT EACH ECO
foreach eco {1 2} {
    lassign [measure [bloated $touched($eco) $window]] row_length free_length gaps
    if {$row_length == 0} {
        puts "eco room: no rows around the cells of ECO $eco"
        exit 1
    }
    set local [expr {100.0 * ($row_length - $free_length) / $row_length}]
    lassign [lindex [bloated $touched($eco) 0] 0] x0 y0 x1 y1
    foreach box [bloated $touched($eco) 0] {
        set x0 [expr {min($x0, [lindex $box 0])}]
        set y0 [expr {min($y0, [lindex $box 1])}]
        set x1 [expr {max($x1, [lindex $box 2])}]
        set y1 [expr {max($y1, [lindex $box 3])}]
    }
    puts [format "eco room: ECO %d touches %d cells (%s) within (%.1f %.1f) to (%.1f %.1f) um" \
        $eco [llength $touched($eco)] $detail($eco) [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
        [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
    puts [format "eco room: ECO %d density %.1f%% within 30 um" $eco $local]

    lassign [measure [bloated $touched($eco) $reach]] row_length free_length gaps
    set free_area [um2 [usable $gaps]]
    set wanted [expr {$margin * $needed($eco)}]
    set slots [flop_slots $gaps]
    puts [format "eco room: ECO %d free within 15 um %d sites, %.0f um2, usable %.0f um2 (need %.0f um2, %.0f times %.0f)" \
        $eco [expr {$free_length / $site_width}] [um2 $free_length] $free_area $wanted $margin $needed($eco)]
    puts "eco room: ECO $eco [gap_figures $gaps]"
    if {$eco == 1} {
        lassign [measure [bloated $eco1_flops $reach]] row_length free_length gaps
        puts [format "eco room: ECO 1 free within 15 um of its registers alone %d sites, %.0f um2, %s" \
            [expr {$free_length / $site_width}] [um2 $free_length] [gap_figures $gaps]]
    }
    if {$free_area < $wanted} {
        puts "eco room: FAIL ECO $eco has less free area than it needs"
        incr failures
    }
    if {$slots < $margin * $flops($eco)} {
        puts [format "eco room: FAIL ECO %d has whole gaps for %d registers, not %.0f times its %d" \
            $eco $slots $margin $flops($eco)]
        incr failures
    }
}

# REACH OF ECO 2
# The added logic mostly drives itself, so its script starts every cell
# near the mean place of these registers and then spreads the cells over
# the nearest free sites. The smallest square around that place with room
# for the change tells how far they go. It is reported, not held to a
# limit.
set centre_x 0
set centre_y 0
foreach inst $eco2_flops {
    lassign [$inst getLocation] x y
    incr centre_x $x
    incr centre_y $y
}
set centre_x [expr {$centre_x / [llength $eco2_flops]}]
set centre_y [expr {$centre_y / [llength $eco2_flops]}]
set wanted [expr {$margin * $needed(2)}]
set held ""
for {set half 15} {$half <= 150} {incr half 5} {
    set distance [expr {$half * $micron}]
    lassign [measure [list [list [expr {$centre_x - $distance}] [expr {$centre_y - $distance}] \
        [expr {$centre_x + $distance}] [expr {$centre_y + $distance}]]]] row_length free_length gaps
    set area [um2 [usable $gaps]]
    set slots [flop_slots $gaps]
    if {$half == 15} {
        puts [format "eco room: ECO 2 usable within 15 um of the mean place of its registers (%.1f %.1f) %.0f um2, whole gaps for %d registers" \
            [expr {double($centre_x) / $micron}] [expr {double($centre_y) / $micron}] $area $slots]
    }
    if {$area >= $wanted && $slots >= $margin * $flops(2)} {
        set held $half
        break
    }
}
if {$held eq ""} {
    puts [format "eco room: ECO 2 finds no room for %.0f times its need within 150 um of the mean place of its registers" $margin]
} else {
    puts [format "eco room: ECO 2 finds room for %.0f times its need within %d um of that place (%.0f um2, %d register gaps)" \
        $margin $held $area $slots]
}

# RESULT
if {$failures} {
    puts "eco room: FAIL"
    exit 1
}
