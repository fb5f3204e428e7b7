# SPARE CELLS
# Groups of spare gates and scan flops for changes made with metal alone,
# placed after the last global placement next to the units where late
# changes land. The specification's spare plan gives the mix, the radius
# and the cost.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::spare_block $block
set ::spare_db $db
set ::spare_dbu $dbu
set spare_radius [expr {[info exists ::env(SPARE_RADIUS)] ? $::env(SPARE_RADIUS) : 50.0}]
# Stray registers may be served from this far; at the radius itself every
# register gets a group within it, which leaves room for later moves.
set spare_reach $spare_radius
set candidate_pitch 10.0
set ::spare_tie_fanout 8

# Registers to serve, by region
set spare_targets {
    assoc   {u_assoc.*}
    result  {u_result.*}
    trailer {u_state.token*}
}

# Mix of a group: type, master and count. Groups near the result unit's
# output stage and near the sort channel's east opening get more two-input
# gates, sized for an OR tree of 16 flags
# and a held flag, which synthesis from these types builds mostly of NOR2
# and NAND2.
set spare_mix {
    inv   sg13g2_inv_1     2
    buf   sg13g2_buf_2     1
    nand2 sg13g2_nand2_1   1
    nor2  sg13g2_nor2_1    1
    and2  sg13g2_and2_1    1
    or2   sg13g2_or2_1     1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    mux2  sg13g2_mux2_1    1
    xor2  sg13g2_xor2_1    1
    flop  sg13g2_sdfrbpq_1 2
}
set spare_extra {
    nand2 sg13g2_nand2_1   3
    nor2  sg13g2_nor2_1    5
    and2  sg13g2_and2_1    1
    or2   sg13g2_or2_1     1
    aoi21 sg13g2_a21oi_1   1
    oai21 sg13g2_o21ai_1   1
    mux2  sg13g2_mux2_1    1
}

proc macro_box {path} {
    foreach inst [$::spare_block getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $path} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "spare cells: no macro $path"
}

proc um {value} {
    expr {round($value * $::spare_dbu)}
}

# KEEP-OUTS
# The sort channel between the inner state row and the north row, held for
# the first change, and the global-route hot spot at its east opening under
# ST2 (116% of detailed-route capacity in release 1.1), with the macros and
# a halo round them.
lassign [macro_box u_state.u_state_ram3.u_ram] inner_west - - inner_top
lassign [macro_box u_state.u_state_ram4.u_ram] - inner_bottom inner_east -
lassign [macro_box u_state.u_state_ram1.u_ram] - north_bottom - -
set ::spare_keep_outs [list \
    [list $inner_west $inner_top $inner_east $north_bottom] \
    [list [expr {$inner_east - [um 150]}] [expr {$inner_top - [um 20]}] [expr {$inner_east + [um 100]}] $north_bottom]]
set halo [um 12]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
set ::spare_core_box [list [expr {[$core xMin] + $halo}] [expr {[$core yMin] + $halo}] \
    [expr {[$core xMax] - $halo}] [expr {[$core yMax] - $halo}]]

proc kept_out {x y} {
    lassign $::spare_core_box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 1
    }
    foreach box $::spare_keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# TARGET REGISTERS
set targets {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {region patterns} $spare_targets {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend targets [list $region [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
}
if {![llength $targets]} {
    error "spare cells: no target register"
}
puts "spare cells: [llength $targets] registers to serve"

# CANDIDATE PLACES
# Every point of a 10 um grid outside the keep-outs, with the registers
# that it reaches within the radius.
set radius [um $spare_radius]
set pitch [um $candidate_pitch]
set reach {}
set index 0
foreach target $targets {
    lassign $target region tx ty
    for {set x [expr {($tx - $radius) / $pitch * $pitch}]} {$x <= $tx + $radius} {incr x $pitch} {
        for {set y [expr {($ty - $radius) / $pitch * $pitch}]} {$y <= $ty + $radius} {incr y $pitch} {
            if {hypot($x - $tx, $y - $ty) > $radius} {
                continue
            }
            dict lappend reach [list $x $y] $index
        }
    }
    incr index
}
set candidates {}
dict for {point reached} $reach {
    if {![kept_out {*}$point]} {
        lappend candidates [list $point $reached]
    }
}

# GROUPS
# Greedy cover: the place that reaches the most registers still unserved,
# until every register is within the radius of a group, or a few stray ones
# within spare_reach.
set unserved [dict create]
for {set index 0} {$index < [llength $targets]} {incr index} {
    dict set unserved $index 1
}
proc served_by_groups {target groups bound} {
    lassign $target - tx ty
    foreach group $groups {
        lassign $group - gx gy
        if {hypot($gx - $tx, $gy - $ty) <= $bound} {
            return 1
        }
    }
    return 0
}
set groups {}
set reach_bound [um $spare_reach]
while {[dict size $unserved]} {
    # Stray registers that an existing group reaches within spare_reach get
    # no group of their own.
    set stray 1
    foreach index [dict keys $unserved] {
        if {![served_by_groups [lindex $targets $index] $groups $reach_bound]} {
            set stray 0
            break
        }
    }
    if {$stray} {
        break
    }
    set best ""
    set best_count 0
    foreach candidate $candidates {
        set count 0
        foreach index [lindex $candidate 1] {
            if {[dict exists $unserved $index]} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best_count $count
            set best $candidate
        }
    }
    if {$best eq ""} {
        set stranded [lmap index [dict keys $unserved] {lindex $targets $index}]
        error "spare cells: [dict size $unserved] registers have no free place within $spare_radius um, first [lindex $stranded 0]"
    }
    set votes {}
    foreach index [lindex $best 1] {
        if {[dict exists $unserved $index]} {
            dict incr votes [lindex $targets $index 0]
            dict unset unserved $index
        }
    }
    set region [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    lappend groups [list $region {*}[lindex $best 0] $best_count]
}

# CELLS
# Gates and tie cells are dont_touch, so that no repair removes or sizes
# them. Flops stay free, since a dont_touch flop stops the tree builder.
proc spare_cell {name master_name x y} {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $::spare_block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Tie nets of at most tie_fanout loads, one cell each
proc tie_pins {prefix master_name pins x y} {
    set count 0
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set tie [spare_cell ${prefix}_${master_name}_$count $master_name $x $y]
        lappend ::spare_held $tie
        set master [$tie getMaster]
        set ::spare_area [expr {$::spare_area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]
        set net [odb::dbNet_create $::spare_block ${prefix}_${master_name}_${count}_net]
        [$tie getFirstOutput] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr count
    }
}

# Output stage of the result unit
set stage_x 0
set stage_y 0
set stage_count 0
foreach inst [$block getInsts] {
    if {[string match {u_result.stage_data*} [string map {\\ ""} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        set stage_x [expr {$stage_x + $x}]
        set stage_y [expr {$stage_y + $y}]
        incr stage_count
    }
}
if {!$stage_count} {
    error "spare cells: no u_result.stage_data register"
}
set stage_x [expr {$stage_x / $stage_count}]
set stage_y [expr {$stage_y / $stage_count}]
set stage_reach 120.0
set stage_groups 0

# The result unit's saturated count gates sit in the sort channel with the
# state word's entry flags, so a change that reads the flags leaves the
# channel at its east opening. Groups near the opening get the larger mix
# too.
set opening_x [expr {$inner_east + [um 20]}]
set opening_y [expr {($inner_top + $north_bottom) / 2}]
set opening_reach 250.0

# CHANNEL GROUPS
# The entry flags of the state word reach no pin outside the sort channel,
# and the channel's east opening is the global-route hot spot, so a change
# that reads them gathers them inside the channel first. Four small groups
# of NOR2 and NAND2 stand along the channel's middle line. The channel is
# 1,600 um long and opens to the east only, so a flag from its west end
# travels about 2 mm on Metal2 and Metal3, about 0.45 fF/um at the slow
# corner: a chain of size-1 gates drives that in about 10 ns, over the
# clock period (run 16). Each channel group therefore also holds an
# sg13g2_buf_8, which carries a gathered flag to the next group in about
# 0.4 ns. A group's share of a 16-flag OR takes up to three NOR2, a NAND2
# and an inverter; one more NOR2 and inverter stand in for a pin that the
# held wiring shuts in. The groups take about 370 um2 of the channel's room
# for the first change.
set channel_mix {
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    4
    drv   sg13g2_buf_8     1
}
set channel_count 4
for {set index 0} {$index < $channel_count} {incr index} {
    lappend groups [list channel [expr {$inner_west + ($inner_east - $inner_west) * (2 * $index + 1) / (2 * $channel_count)}] \
        [expr {($inner_top + $north_bottom) / 2}] 0]
}

set root_net [[$block findBTerm core_clk] getNet]
set ::spare_held {}
set step [um 6]
set counts {}
set ::spare_area 0.0
set spare_flops {}
foreach group $groups {
    lassign $group region gx gy served
    set number [format %02d [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]]
    dict incr counts $region
    set prefix spare_${region}_$number
    set low_pins {}
    set high_pins {}
    set offset 0
    set mix $spare_mix
    if {$region eq "channel"} {
        set mix $channel_mix
    } elseif {$region eq "result" && (hypot($gx - $stage_x, $gy - $stage_y) <= [um $stage_reach]
            || hypot($gx - $opening_x, $gy - $opening_y) <= [um $opening_reach])} {
        set mix [concat $spare_mix $spare_extra]
        set prefix spare_${region}_${number}
        incr stage_groups
    }
    foreach {type master_name count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name ${prefix}_${type}_$copy
            while {[$block findInst $name] ne "NULL"} {
                incr copy
                incr count
                set name ${prefix}_${type}_$copy
            }
            set x [expr {$gx + ($offset % 4 - 2) * $step}]
            set y [expr {$gy + ($offset / 4 % 4 - 2) * $step}]
            incr offset
            set inst [spare_cell $name $master_name $x $y]
            set master [$inst getMaster]
            set ::spare_area [expr {$::spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {$type eq "flop"} {
                [$inst findITerm CLK] connect $root_net
                lappend low_pins [$inst findITerm D]
                lappend high_pins [$inst findITerm RESET_B]
                lappend spare_flops $inst
                continue
            }
            lappend ::spare_held $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
    }
    tie_pins $prefix sg13g2_tielo $low_pins $gx $gy
    tie_pins $prefix sg13g2_tiehi $high_pins $gx $gy
    puts [format "spare cells: group %s at %.1f %.1f um serves %d registers" $prefix \
        [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] $served]
}

# SCAN
# Each spare flop enters the chain just ahead of the nearest scan flop on
# the ungated core_clk net, and takes that flop's scan enable.
set chain_flops {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL" && [lsearch -exact $spare_flops $inst] < 0} {
        lappend chain_flops $inst
    }
}
foreach spare $spare_flops {
    lassign [$spare getLocation] sx sy
    set nearest ""
    set gap 0
    foreach flop $chain_flops {
        lassign [$flop getLocation] fx fy
        set d [expr {abs($fx - $sx) + abs($fy - $sy)}]
        if {$nearest eq "" || $d < $gap} {
            set nearest $flop
            set gap $d
        }
    }
    set scan_data [$nearest findITerm SCD]
    set chain_net [$scan_data getNet]
    $scan_data disconnect
    [$spare findITerm SCD] connect $chain_net
    set link [odb::dbNet_create $block [$spare getName]_scan]
    [$spare findITerm Q] connect $link
    $scan_data connect $link
    [$spare findITerm SCE] connect [[$nearest findITerm SCE] getNet]
    # The next spare may not take the same flop's place twice over
    set chain_flops [lreplace $chain_flops [lsearch -exact $chain_flops $nearest] [lsearch -exact $chain_flops $nearest]]
    lappend chain_flops $spare
}

# Held only once every pin is joined, since a dont_touch cell's pins can't be
foreach inst $::spare_held {
    $inst setDoNotTouch 1
}

global_connect
set summary {}
foreach region {assoc result trailer channel} {
    if {[dict exists $counts $region]} {
        lappend summary "$region [dict get $counts $region]"
    }
}
puts [format "spare cells: %d groups (%s, %d of them with the larger mix), %d flops, %.1f um2 with the tie cells" \
    [llength $groups] [join $summary ", "] $stage_groups [llength $spare_flops] $::spare_area]
