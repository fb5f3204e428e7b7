# TIE CELLS
# Synthesis leaves one tie net for each constant, and the flow's own repair
# would give each of its 8,700 loads a tie cell of its own. Here the loads
# share tie cells instead, at most 8 to a cell, the kit's fanout limit,
# which the electrical check also holds tie nets to. Run before the
# floorplan, loads go in name order, so that the bits of one register or of
# one SRAM pin bus share a cell. Run again after the first global placement,
# the loads are cut into compact groups by place, so that the later repair
# finds little wire behind a tie cell and leaves it whole. Output ports
# keep their own tie cells.
set block [ord::get_db_block]
set tie_fanout 8

# Groups of at most size loads, each {name x y iterm}, by halving the
# longer side of their bounding box.
proc tie_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    set cut [expr {$groups / 2 * $size}]
    concat [tie_groups [lrange $loads 0 [expr {$cut - 1}]] $size] \
        [tie_groups [lrange $loads $cut end] $size]
}

# LOADS OF EACH TIE CELL TYPE
set placed 1
set loads {}
set before 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    incr before
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set load [$iterm getInst]
        if {![$load isPlaced]} {
            set placed 0
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$load getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        dict lappend loads [$master getName] \
            [list "[$load getName]/[[$iterm getMTerm] getName]" $x $y $iterm]
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# NEW TIE CELLS
set after 0
dict for {master_name members} $loads {
    if {$placed} {
        set groups [tie_groups $members $tie_fanout]
    } else {
        set members [lsort -dictionary -index 0 $members]
        set groups {}
        for {set start 0} {$start < [llength $members]} {incr start $tie_fanout} {
            lappend groups [lrange $members $start [expr {$start + $tie_fanout - 1}]]
        }
    }
    set master [[ord::get_db] findMaster $master_name]
    set pin [[$master findMTerm [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getName]
    foreach group $groups {
        set name [$block makeNewInstName tie_share]
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $pin] connect $net
        set x 0
        set y 0
        foreach load $group {
            [lindex $load 3] connect $net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        if {$placed} {
            $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
        incr after
    }
}
puts "tie cells: $before shared ones became $after, at most $tie_fanout loads each, [expr {$placed ? "grouped by place" : "grouped by name"}]"
global_connect
