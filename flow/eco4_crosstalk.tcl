# A wider cell that no longer fits pushes its row neighbours aside, none by
# more than MAX_SHIFT_UM, and the incremental route mends only the wiring
# at the changed and moved pins.
source [file join [file dirname [info script]] eco_common.tcl]
set ::eco_keep_wires 1
eco_start

# The third revision's database was read back from DEF, which keeps no
# global connection rules, so fill and new cells would get no supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set block [ord::get_db_block]
set tech_db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set max_shift [expr {round($::env(MAX_SHIFT_UM) * $micron)}]
set buffer_reach [expr {round($::env(BUFFER_REACH_UM) * $micron)}]
set prefix eco4_r$::env(ROUND)

# ROWS
# Each row's cells as {x width inst}, sorted by x. Macros, hard blockages,
# fixed cells, clock tree cells and registers are obstacles that never
# move: the clock tree and its sinks stay where they are.
proc clock_tree_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc register_cell {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

set row_of [dict create]
set row_bounds [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_bounds [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
        [[$row getSite] getHeight]]
}
set row_height [lindex [dict get $row_bounds [lindex [dict keys $row_bounds] 0]] 4]
set cells_in [dict create]
set obstacles_in [dict create]
proc add_box {name y x0 x1 {owner ""}} {
    global $name row_bounds row_height
    foreach row_y [dict keys $row_bounds] {
        if {$row_y < $y + $row_height && $row_y + $row_height > $y} {
            dict lappend $name $row_y [list $x0 $x1 $owner]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [clock_tree_cell $inst]
            || [register_cell $inst] || [$box yMax] - [$box yMin] > $row_height} {
        add_box obstacles_in [$box yMin] [$box xMin] [$box xMax] $inst
        continue
    }
    dict lappend cells_in [$box yMin] [list [$box xMin] [$master getWidth] $inst]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        add_box obstacles_in [$box yMin] [$box xMin] [$box xMax]
    }
}
dict for {y cells} $cells_in {
    dict set cells_in $y [lsort -integer -index 0 $cells]
}

# free_span ROW_Y X0 X1 ?OWNER?: whether no obstacle but OWNER itself and no
# row end lies in the span
proc free_span {row_y x0 x1 {owner ""}} {
    global row_bounds obstacles_in
    lassign [dict get $row_bounds $row_y] start end
    if {$x0 < $start || $x1 > $end} {
        return 0
    }
    if {[dict exists $obstacles_in $row_y]} {
        foreach span [dict get $obstacles_in $row_y] {
            lassign $span o0 o1 other
            if {$o0 < $x1 && $o1 > $x0 && ($owner eq "" || $other ne $owner)} {
                return 0
            }
        }
    }
    return 1
}

# PLACE WITH BOUNDED SHIFTS
# With the row and the order of its cells fixed, the largest shift is
# least when each neighbour moves only as far as the cell it makes room
# for pushes it (A Linear-Time Algorithm for Placement Legalization with
# Optimal Maximum Displacement, section 3.2). Each site for the cell within
# reach is tried in the nearest rows: its left neighbours are pushed left
# and its right neighbours right. Sign-off bounds the revision by the
# number of cells that stand elsewhere than on the third revision, not by
# how far they moved, so the place that moves the fewest cells wins, then
# the one with the smallest largest shift. A sized cell that leaves its
# own place counts as moved, and a cell that an earlier round already
# moved (MOVED_FILE) counts no more. Ranked by the largest shift first,
# the rounds pushed up to 15 neighbours a fraction of a site each, and
# moved 1,146 cells for 414 sized and 73 added (run 27).
# fit INST WIDTH X Y REACH: {largest moved x row_y shifts} or {}
proc fit {inst width x y reach} {
    global cells_in row_bounds row_height max_shift
    set best {}
    foreach row_y [dict keys $row_bounds] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach} {
            continue
        }
        lassign [dict get $row_bounds $row_y] start end orient site
        set cells [expr {[dict exists $cells_in $row_y] ? [dict get $cells_in $row_y] : {}}]
        # Cells near the place, between two walls: the nearest cells
        # outside the window stand still
        set low [expr {$x - $reach - 4 * $max_shift}]
        set high [expr {$x + $reach + $width + 4 * $max_shift}]
        set others {}
        set left_wall $start
        set right_wall $end
        foreach cell $cells {
            lassign $cell cx cw other
            if {$other eq $inst} {
                continue
            }
            if {$cx + $cw <= $low} {
                set left_wall [expr {$cx + $cw}]
            } elseif {$cx >= $high} {
                set right_wall [expr {min($right_wall, $cx)}]
            } else {
                lappend others $cell
            }
        }
        set first [expr {$start + int(round(double($x - $reach + $dy - $start) / $site)) * $site}]
        for {set left $first} {$left <= $x + $reach - $dy} {incr left $site} {
            set own [expr {abs($left - $x) + $dy}]
            if {$own > $reach || ![free_span $row_y $left [expr {$left + $width}] $inst]} {
                continue
            }
            set shifts {}
            set largest $own
            set ok 1
            # Left neighbours
            set limit $left
            for {set i [llength $others]} {$i > 0} {} {
                incr i -1
                lassign [lindex $others $i] cx cw cell
                if {$cx >= $left} {
                    continue
                }
                if {$cx + $cw <= $limit} {
                    break
                }
                set nx [expr {$limit - $cw}]
                if {[dict exists $::eco_first $cell] || $cx - $nx > $max_shift || $nx < $left_wall || ![free_span $row_y $nx [expr {$nx + $cw}]]} {
                    set ok 0
                    break
                }
                lappend shifts [list $cell $nx]
                set largest [expr {max($largest, $cx - $nx)}]
                set limit $nx
            }
            # Right neighbours
            set limit [expr {$left + $width}]
            foreach entry $others {
                if {!$ok} {
                    break
                }
                lassign $entry cx cw cell
                if {$cx < $left} {
                    continue
                }
                if {$cx >= $limit} {
                    break
                }
                set nx $limit
                if {[dict exists $::eco_first $cell] || $nx - $cx > $max_shift || $nx + $cw > $right_wall || ![free_span $row_y $nx [expr {$nx + $cw}]]} {
                    set ok 0
                    break
                }
                lappend shifts [list $cell $nx]
                set largest [expr {max($largest, $nx - $cx)}]
                set limit [expr {$nx + $cw}]
            }
            if {$limit > $right_wall || $left < $left_wall} {
                set ok 0
            }
            if {!$ok || $largest > $max_shift} {
                continue
            }
            set moved 0
            foreach shift $shifts {
                if {![dict exists $::eco4_earlier [lindex $shift 0]]} {
                    incr moved
                }
            }
            if {$inst ne "" && ($left != $x || $row_y != $y) && ![dict exists $::eco4_earlier $inst]} {
                incr moved
            }
            if {![llength $best] || $moved < [lindex $best 1]
                    || ($moved == [lindex $best 1] && $largest < [lindex $best 0])} {
                set best [list $largest $moved $left $row_y $shifts]
            }
        }
    }
    return $best
}

# apply_fit INST WIDTH FIT: moves the neighbours and places the cell
proc apply_fit {inst width fit} {
    global cells_in row_bounds
    lassign $fit largest count x row_y shifts
    foreach shift $shifts {
        lassign $shift cell nx
        if {![dict exists $::eco_first $cell]} {
            dict set ::eco_first $cell [$cell getLocation]
            lappend ::eco_new $cell
            lappend ::eco4_moved $cell
        }
        $cell setLocation $nx $row_y
    }
    foreach row_y_old [dict keys $cells_in] {
        dict set cells_in $row_y_old [lmap cell [dict get $cells_in $row_y_old] \
            {expr {[lindex $cell 2] eq $inst ? [continue] : $cell}}]
    }
    if {![dict exists $::eco_first $inst]} {
        dict set ::eco_first $inst [$inst getLocation]
    }
    if {[lsearch -exact $::eco_new $inst] < 0} {
        lappend ::eco_new $inst
    }
    $inst setOrient [lindex [dict get $row_bounds $row_y] 2]
    $inst setLocation $x $row_y
    set cells [lmap cell [dict get $cells_in $row_y] {
        list [lindex [[lindex $cell 2] getLocation] 0] [lindex $cell 1] [lindex $cell 2]
    }]
    lappend cells [list $x $width $inst]
    dict set cells_in $row_y [lsort -integer -index 0 $cells]
}
set ::eco4_moved {}
set ::eco_first [dict create]
# Cells that earlier rounds moved from their place on the third revision
set ::eco4_earlier [dict create]
if {[info exists ::env(MOVED_FILE)] && [file exists $::env(MOVED_FILE)]} {
    set file [open $::env(MOVED_FILE)]
    foreach name [split [string trim [read $file]] "\n"] {
        set inst [$block findInst $name]
        if {$name ne "" && $inst ne "NULL"} {
            dict set ::eco4_earlier $inst 1
        }
    }
    close $file
}

# PLAN
set plan [open $::env(PLAN_FILE)]
set entries {}
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lappend entries [split $line "\t"]
}
close $plan

set sized 0
set buffered 0
set skipped {}
foreach entry $entries {
    lassign $entry action name from to net reason
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco 4: no cell $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
        error "eco 4: $name is [[$inst getMaster] getName], the plan has $from"
    }
    set master [$tech_db findMaster $to]
    if {$master eq "NULL"} {
        error "eco 4: no master $to"
    }
    lassign [$inst getLocation] x y

    # Size in place
    if {$action eq "size"} {
        set fit [fit $inst [$master getWidth] $x $y $max_shift]
        if {![llength $fit]} {
            lappend skipped [list $name $action "no place within the shift limit"]
            puts "eco 4: $name ($from) finds no place for $to within the shift limit"
            continue
        }
        dict set ::eco_first $inst [list $x $y]
        if {![$inst swapMaster $master]} {
            error "eco 4: $name could not take $to"
        }
        apply_fit $inst [$master getWidth] $fit
        incr sized
        puts [format "eco 4: size %s %s -> %s, %d more cells moved, largest shift %.2f um (%s)" $name $from $to \
            [lindex $fit 1] [expr {double([lindex $fit 0]) / $micron}] $reason]
        continue
    }

    # Buffer beside the driver's pin, which takes the whole net
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && [string map {\\ ""} [[$iterm getNet] getName]] eq [string map {\\ ""} $net]} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        error "eco 4: $name does not drive $net"
    }
    lassign [$output getAvgXY] found px py
    if {!$found} {
        set px $x
        set py $y
    }
    # Where the planned buffer finds no room, the strongest smaller buffer
    # that does, down to size 2
    set fit {}
    set size [regsub {^sg13g2_buf_} $to ""]
    foreach candidate {16 8 4 2} {
        if {$candidate > $size || [llength $fit]} {
            continue
        }
        set master [$tech_db findMaster sg13g2_buf_$candidate]
        set fit [fit "" [$master getWidth] $px [expr {$py - $row_height / 2}] $buffer_reach]
        set to sg13g2_buf_$candidate
    }
    if {![llength $fit]} {
        lappend skipped [list $name $action "no place within reach of the pin"]
        puts "eco 4: $name finds no place for a buffer within reach"
        continue
    }
    set short [odb::dbNet_create $block ${prefix}_net_$buffered]
    set long [$output getNet]
    $output disconnect
    $output connect $short
    set added [odb::dbInst_create $block $master ${prefix}_buf_$buffered]
    [$added findITerm A] connect $short
    [$added findITerm X] connect $long
    $added setPlacementStatus PLACED
    dict set ::eco_first $added [list [lindex $fit 2] [lindex $fit 3]]
    apply_fit $added [$master getWidth] $fit
    lappend ::eco_touched $short $long
    incr buffered
    puts [format "eco 4: buffer %s (%s) on %s, %d more cells moved, largest shift %.2f um (%s)" [$added getName] $to $net \
        [lindex $fit 1] [expr {double([lindex $fit 0]) / $micron}] $reason]
}

# Every cell that this round added or put elsewhere, for the next rounds:
# sign-off counts an added cell once, however often it moves
if {[info exists ::env(MOVED_FILE)]} {
    set file [open $::env(MOVED_FILE) a]
    dict for {inst first} $::eco_first {
        if {([$inst getLocation] ne $first || [string match eco4_r* [$inst getName]])
                && ![dict exists $::eco4_earlier $inst]} {
            puts $file [$inst getName]
        }
    }
    close $file
}
set file [open $::env(SKIPPED_FILE) w]
foreach entry $skipped {
    puts $file [join $entry "\t"]
}
close $file
puts "eco 4: round $::env(ROUND): $sized cells sized, $buffered buffers added, [llength $::eco4_moved] neighbours shifted, [llength $skipped] left"
eco_finish
