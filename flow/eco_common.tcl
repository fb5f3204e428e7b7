# STEPS SHARED BY THE LATE CHANGES
# eco_start reads the routed start database and opens an incremental
# routing session. The change script then edits the netlist by query and
# adds its cells with eco_add_inst. eco_finish legalizes only the new cells,
# routes the nets whose pins changed, fills the rows again and writes the
# routed database. No start cell is moved, so the moves stay within the
# specification's bounds by construction, and the own move check confirms it.
set ::eco_dir [file dirname [info script]]
set ::eco_new {}
set ::eco_touched {}

proc eco_start {} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
        read_liberty -corner slow $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
        read_liberty -corner fast $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
    }
    read_db $::env(START_ODB)
    read_sdc $::env(START_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    source $::eco_dir/routing_layers.tcl

    # Fillers go now and come back after routing.
    remove_fillers
    global_route -start_incremental
}

# A new cell, placed where its logic is and legalized at the end
proc eco_add_inst {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::eco_new $inst
    dict set ::eco_first $inst $location
    return $inst
}

# FREE SITES
# Gaps {x0 x1} of free sites by row, in a box around the new cells and any
# other points {x y} given, with every placed start cell, macro and hard
# blockage taken out. Soft blockages stay free, as the start cells in them
# show.
proc eco_free_rows {margin {points {}}} {
    set block [ord::get_db_block]
    lassign [[lindex $::eco_new 0] getLocation] x0 y0
    set x1 $x0
    set y1 $y0
    foreach location [concat [lmap inst $::eco_new {$inst getLocation}] $points] {
        lassign $location x y
        set x0 [expr {min($x0, $x - $margin)}]
        set y0 [expr {min($y0, $y - $margin)}]
        set x1 [expr {max($x1, $x + $margin)}]
        set y1 [expr {max($y1, $y + $margin)}]
    }

    set ::eco_rows [dict create]
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        dict set ::eco_rows [$box yMin] [list [$row getOrient] [$site getWidth] [lindex [$row getOrigin] 0] [$site getHeight]]
        dict lappend segments [$box yMin] [list [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}]]
    }

    set taken [dict create]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {NONE UNPLACED} && [lsearch -exact $::eco_new $inst] < 0} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach box $boxes {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        dict for {y row} $::eco_rows {
            if {$y < [$box yMax] && $y + [lindex $row 3] > [$box yMin]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set ::eco_gaps [dict create]
    dict for {y pieces} $segments {
        lassign [dict get $::eco_rows $y] orient site origin
        set cuts [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        set gaps {}
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece start end
            foreach cut $cuts {
                lassign $cut c0 c1
                if {$c1 <= $start || $c0 >= $end} {
                    continue
                }
                if {$c0 > $start} {
                    lappend gaps [list $start $c0]
                }
                set start [expr {max($start, $c1)}]
            }
            if {$start < $end} {
                lappend gaps [list $start $end]
            }
        }
        # Whole sites only
        set sites {}
        foreach gap $gaps {
            lassign $gap start end
            set start [expr {$origin + int(ceil(double($start - $origin) / $site)) * $site}]
            set end [expr {$origin + int(floor(double($end - $origin) / $site)) * $site}]
            if {$start < $end} {
                lappend sites [list $start $end]
            }
        }
        dict set ::eco_gaps $y $sites
    }
}

# The free place nearest to {x y} for a cell of the given width, as
# {x y distance}. A gap of one site is never left beside the cell, because
# no cell of the kit fits into it.
proc eco_nearest_site {width x y} {
    set best {}
    set order [lsort -real -index 1 [lmap row_y [dict keys $::eco_gaps] {list $row_y [expr {abs($row_y - $y)}]}]]
    foreach entry $order {
        lassign $entry row_y dy
        if {[llength $best] && $dy >= [lindex $best 2]} {
            break
        }
        lassign [dict get $::eco_rows $row_y] orient site origin
        foreach gap [dict get $::eco_gaps $row_y] {
            lassign $gap start end
            if {$end - $start < $width} {
                continue
            }
            set snapped [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
            set clamped [expr {min(max($snapped, $start), $end - $width)}]
            foreach candidate [list $clamped $start [expr {$start + 2 * $site}] [expr {$end - $width}] [expr {$end - $width - 2 * $site}]] {
                set left [expr {$candidate - $start}]
                set right [expr {$end - $candidate - $width}]
                if {$left < 0 || $right < 0 || $left == $site || $right == $site} {
                    continue
                }
                set distance [expr {abs($candidate - $x) + $dy}]
                if {![llength $best] || $distance < [lindex $best 2]} {
                    set best [list $candidate $row_y $distance]
                }
            }
        }
    }
    return $best
}

proc eco_take_site {inst x y} {
    set width [[$inst getMaster] getWidth]
    set gaps {}
    foreach gap [dict get $::eco_gaps $y] {
        lassign $gap start end
        if {$x >= $start && $x + $width <= $end} {
            if {$x > $start} {
                lappend gaps [list $start $x]
            }
            if {$x + $width < $end} {
                lappend gaps [list [expr {$x + $width}] $end]
            }
        } else {
            lappend gaps $gap
        }
    }
    dict set ::eco_gaps $y $gaps
    $inst setOrient [lindex [dict get $::eco_rows $y] 0]
    $inst setLocation $x $y
}

proc eco_free_site {inst} {
    lassign [$inst getLocation] x y
    set end [expr {$x + [[$inst getMaster] getWidth]}]
    set gaps [lsort -integer -index 0 [concat [dict get $::eco_gaps $y] [list [list $x $end]]]]
    set merged {}
    foreach gap $gaps {
        if {[llength $merged] && [lindex $gap 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $gap 1])}]
        } else {
            lappend merged $gap
        }
    }
    dict set ::eco_gaps $y $merged
}

# Mean place of the cells a new cell shares signal nets with, one point per
# net. Reset, scan enable and scan data have no timing to speak of and pull
# nothing.
proc eco_pull {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {RESET_B SCE SCD}} {
            continue
        }
        set x 0.0
        set y 0.0
        set count 0
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            set box [[$other getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count} {
            lappend points [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
    if {![llength $points]} {
        return {}
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# SPREAD THE NEW CELLS
# Each new cell, the widest first, takes the free place nearest to its
# first place. A few rounds then move each one to the free place nearest
# to the mean of its connections, as they now stand. The legalizer
# cannot do this on its own: it packs the cells around their first
# places, and where those lie close together it pushes the last ones far
# beyond its limit.
proc eco_place_near {{rounds 3}} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    eco_free_rows [expr {150 * $micron}]
    set cells [lsort -command {apply {{a b} {
        expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $::eco_new]
    foreach inst $cells {
        lassign [dict get $::eco_first $inst] x y
        set site [eco_nearest_site [[$inst getMaster] getWidth] $x $y]
        if {![llength $site]} {
            error "eco: no free place for [$inst getName]"
        }
        eco_take_site $inst {*}[lrange $site 0 1]
    }
    eco_pull_rounds $cells $rounds
}

# eco_pull_rounds CELLS ROUNDS: moves each cell to the free place nearest
# to the mean of its connections, as they now stand, ROUNDS times
proc eco_pull_rounds {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set pull [eco_pull $inst]
            if {![llength $pull]} {
                continue
            }
            set master [$inst getMaster]
            eco_free_site $inst
            set x [expr {round([lindex $pull 0] - [$master getWidth] / 2.0)}]
            set y [expr {round([lindex $pull 1] - [$master getHeight] / 2.0)}]
            eco_take_site $inst {*}[lrange [eco_nearest_site [$master getWidth] $x $y] 0 1]
        }
    }
}

# DISTANCES OF THE NEW CELLS
# From the first place of each and from the mean place of its connections
proc eco_report_places {} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach measure {"first places" "connections"} {
        set distances {}
        foreach inst $::eco_new {
            lassign [$inst getLocation] x y
            if {$measure eq "first places"} {
                lassign [dict get $::eco_first $inst] from_x from_y
            } else {
                set pull [eco_pull $inst]
                if {![llength $pull]} {
                    continue
                }
                set from_x [expr {[lindex $pull 0] - [[$inst getMaster] getWidth] / 2.0}]
                set from_y [expr {[lindex $pull 1] - [[$inst getMaster] getHeight] / 2.0}]
            }
            lappend distances [expr {double(abs($x - $from_x) + abs($y - $from_y)) / $micron}]
        }
        set total 0.0
        set over 0
        foreach distance $distances {
            set total [expr {$total + $distance}]
            if {$distance > 15} {
                incr over
            }
        }
        puts [format "eco: %d new cells from their %s: max %.1f um, mean %.1f um, %d over 15 um" \
            [llength $distances] $measure [tcl::mathfunc::max 0 {*}$distances] \
            [expr {$total / max(1, [llength $distances])}] $over]
    }
}

# NETS WHOSE PINS CHANGED
proc eco_changed_nets {} {
    set nets {}
    foreach inst $::eco_new {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $::eco_touched {
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

proc eco_finish {} {
    set block [ord::get_db_block]

    # LEGALIZE THE NEW CELLS
    # Every start cell is held while the new ones find sites. The limit of
    # 15 um is only a wish: where no site is free nearer, the legalizer goes
    # further with a warning, so the distances are reported after it.
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new $inst] < 0} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement -max_displacement 15
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    eco_report_places

    # Supplies of the new cells, by the database's global connections
    global_connect

    # ROUTE THE CHANGED NETS
    # A change that only sizes cells (::eco_keep_wires) leaves the wires to
    # the incremental route, which takes off only the parts at the changed
    # pins and keeps the rest of each net as it was.
    set nets [eco_changed_nets]
    if {![info exists ::eco_keep_wires] || !$::eco_keep_wires} {
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "eco: [llength $::eco_new] cells added, [llength $nets] nets to route"
    if {[info exists ::env(TOUCHED_FILE)]} {
        set file [open $::env(TOUCHED_FILE) w]
        foreach net $nets {
            puts $file [string map {\\ ""} [$net getName]]
        }
        close $file
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 0
    if {[check_antennas]} {
        repair_antennas
        detailed_route -droute_end_iter 64 -verbose 0
    }

    # FILL AND SUPPLIES
    filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    global_connect
    check_placement

    # TIMING ON EXTRACTED WIRES
    # Each corner's own extraction, as in sign-off. The extraction reaches
    # the timer only through a SPEF file.
    source $::eco_dir/corner_parasitics.tcl
    set stem [file rootname $::env(OUT_ODB)]
    extract_corners [list slow ${stem}_slow.spef fast ${stem}_fast.spef]
    foreach corner {slow fast} {
        puts [format "eco timing: corner %s  wns %.3f  hold %.3f" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    write_db $::env(OUT_ODB)
}
