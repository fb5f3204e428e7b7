# MACRO ROWS
# South edge, flipped so that the pins face north, from the west: LB, GAIN,
# DRIFT, CB0, CB1. North edge, pins facing south: the seed window, then
# ST0, ST1, ST2. Inner state row: ST3, ST4 flipped under ST0, ST1, facing
# the sort channel. DRIFT joins the north edge when the outline says so.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set gap $::env(MACRO_GAP)
set seed_window $::env(SEED_WINDOW)
set drift_row $::env(DRIFT_ROW)
set sort_channel 100.0
set site_width 0.48

# The macro of a plan name, found by instance path and checked by master.
proc find_macro {path master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string map {\\ ""} [$inst getName]] eq $path} {
            set found [[$inst getMaster] getName]
            if {$found ne $master} {
                error "$path is a $found, the floorplan expects $master"
            }
            return $inst
        }
    }
    error "no instance $path in the netlist"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Down to the site grid, so that a row never grows past its sum of widths.
proc snap {value} {
    expr {floor($value / $::site_width + 1e-6) * $::site_width}
}

proc place {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list [snap $x] $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-36s %-32s %4s at %9.2f %8.2f" $name [[$inst getMaster] getName] \
        $orientation [snap $x] $y]
}

set LB    [find_macro u_finder.u_line_buffer.u_ram RM_IHPSG13_2P_512x32_c2_bm_bist]
set GAIN  [find_macro u_gain.u_gain_table.u_ram RM_IHPSG13_1P_512x64_c2_bm_bist]
set DRIFT [find_macro u_gain.u_drift_table.u_ram RM_IHPSG13_1P_512x16_c2_bm_bist]
set CB0   [find_macro u_cbuf.u_row_buffer0.u_ram RM_IHPSG13_1P_256x48_c2_bm_bist]
set CB1   [find_macro u_cbuf.u_row_buffer1.u_ram RM_IHPSG13_1P_256x48_c2_bm_bist]
foreach index {0 1 2 3 4} {
    set ST$index [find_macro u_state.u_state_ram$index.u_ram RM_IHPSG13_1P_64x64_c2_bm_bist]
}

# South edge
set south_row [list $LB $GAIN]
if {$drift_row eq "south"} {
    lappend south_row $DRIFT
}
lappend south_row $CB0 $CB1
set x $core_left
foreach inst $south_row {
    place $inst $x $core_bottom MX
    set x [expr {[snap $x] + [lindex [size_of $inst] 0] + $gap}]
}

# North edge, flush with the core's top
set x [expr {$core_left + $seed_window}]
set north_row {}
if {$drift_row eq "north"} {
    lappend north_row $DRIFT
}
lappend north_row $ST0 $ST1 $ST2
foreach inst $north_row {
    lassign [size_of $inst] width height
    place $inst $x [expr {$core_top - $height}] R0
    set x [expr {[snap $x] + $width + $gap}]
}

# Inner state row under ST0 and ST1
foreach {inner outer} [list $ST3 $ST0 $ST4 $ST1] {
    set height [lindex [size_of $inner] 1]
    set outer_bottom [expr {double([[$outer getBBox] yMin]) / $dbu}]
    set outer_left [expr {double([[$outer getBBox] xMin]) / $dbu}]
    place $inner $outer_left [expr {$outer_bottom - $sort_channel - $height}] MX
}

# GAPS
# Gaps between neighbouring macros of a row carry only power straps, so
# they are closed to cells.
proc block_gap {left right} {
    set block [ord::get_db_block]
    set a [$left getBBox]
    set b [$right getBBox]
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top [expr {min([$a yMax], [$b yMax])}]
    odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top
}
foreach row [list $south_row $north_row [list $ST3 $ST4]] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        block_gap $left $right
    }
}
