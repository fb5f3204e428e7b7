# tclsh flow/outline.tcl AREA_REPORT OUTLINE_MK [DIE_HEIGHT [DIE_WIDTH]]
# Derives the die from the synthesis area report and the macro rows of the
# floorplan: the core holds the macros plus the scan-counted cell area at
# 46% utilization, the longer macro row with its gaps sets the width, and the
# aspect stays between 4:1 and 5:1. A level that must fit its neighbours'
# channel gives its die height, and the width then follows the area. A
# level that must drop into another's place gives both, and its cell area
# must then stay at or under the base's starting utilization of 46.5% of
# the core less the macros.
lassign $argv area_report outline_mk die_height die_width

set utilization 0.46
set seed_window 250.0   ;# west end of the north edge, 52 pins and no macro
set macro_gap 15.0      ;# power straps only, no signal crosses it
set site_width 0.48
set row_height 3.78
set margin_x 10.08      ;# die edge to core, on the column and row grids
set margin_y 11.34

# SYNTHESIS REPORT
set channel [open $area_report r]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        set figure([lindex $line 0]) [lindex $line 1]
    }
}
close $channel
set cell_area $figure(scan_cell_area_um2)

# MACRO SIZES
proc macro_size {name} {
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "no SIZE in $path"
    }
    return [list $width $height]
}

array set master {
    LB    RM_IHPSG13_2P_512x32_c2_bm_bist
    GAIN  RM_IHPSG13_1P_512x64_c2_bm_bist
    DRIFT RM_IHPSG13_1P_512x16_c2_bm_bist
    CB    RM_IHPSG13_1P_256x48_c2_bm_bist
    ST    RM_IHPSG13_1P_64x64_c2_bm_bist
}
foreach name [array names master] {
    lassign [macro_size $master($name)] width($name) height($name)
}
set macro_area [expr {$width(LB) * $height(LB) + $width(GAIN) * $height(GAIN)
                      + $width(DRIFT) * $height(DRIFT) + 2 * $width(CB) * $height(CB)
                      + 5 * $width(ST) * $height(ST)}]

# CORE AREA
set core_area [expr {$macro_area + $cell_area / $utilization}]

# MACRO ROWS
set south [expr {$width(LB) + $width(GAIN) + $width(DRIFT) + 2 * $width(CB) + 4 * $macro_gap}]
set north [expr {$seed_window + 3 * $width(ST) + 2 * $macro_gap}]
set drift_row south
set core_width [expr {max($south, $north)}]

# DRIFT moves north, beside the seed window, when the south row would need
# an aspect beyond 5:1.
if {$core_width / ($core_area / $core_width) > 5.0} {
    set drift_row north
    set south [expr {$south - $width(DRIFT) - $macro_gap}]
    set north [expr {$north + $width(DRIFT) + $macro_gap}]
    set core_width [expr {max($south, $north)}]
}

# A large cell area widens the core beyond the rows, to keep the die at
# 4:1 with its margins. The height follows the area at each width.
if {$die_height eq ""} {
    set core_width [expr {ceil(max($core_width, sqrt(4.0 * $core_area)) / $site_width) * $site_width}]
    while {1} {
        set core_height [expr {max($core_area / $core_width, $core_width / 5.0)}]
        set core_height [expr {round($core_height / $row_height) * $row_height}]
        if {($core_width + 2 * $margin_x) / ($core_height + 2 * $margin_y) >= 4.0} {
            break
        }
        set core_width [expr {$core_width + $site_width}]
    }
    set die_height [expr {$core_height + 2 * $margin_y}]
} else {
    set rows [expr {($die_height - 2 * $margin_y) / $row_height}]
    if {abs($rows - round($rows)) > 1e-6} {
        error "die height $die_height um leaves no whole number of rows"
    }
    set core_height [expr {round($rows) * $row_height}]
    set fixed_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
    if {$die_width eq ""} {
        if {$fixed_width < $core_width} {
            error [format "die height %s um: the macro rows need %.2f um, the area %.2f um" \
                $die_height $core_width $fixed_width]
        }
        set core_width $fixed_width
    } else {
        set given_width [expr {$die_width - 2 * $margin_x}]
        if {abs($given_width / $site_width - round($given_width / $site_width)) > 1e-6} {
            error "die width $die_width um leaves no whole number of sites"
        }
        if {$given_width < $core_width} {
            error [format "die width %s um: the macro rows need a core of %.2f um" $die_width $core_width]
        }
        set core_width $given_width
        set given_utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
        if {$given_utilization > 0.465} {
            error [format "die %s x %s um: the cell area of %.0f um2 fills %.2f%% of the core less the macros,\
                over the base's 46.5%%" $die_width $die_height $cell_area [expr {100 * $given_utilization}]]
        }
        set utilization $given_utilization
    }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set aspect [expr {$die_width / $die_height}]
if {$aspect < 4.0 || $aspect > 5.0} {
    error [format "die %.2f x %.2f um has an aspect of %.2f, outside 4:1 to 5:1" $die_width $die_height $aspect]
}

# OUTLINE
file mkdir [file dirname $outline_mk]
set channel [open $outline_mk w]
puts $channel "# Written by flow/outline.tcl from $area_report"
puts $channel "# scan-counted cell area [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2,\
    core [format %.0f [expr {$macro_area + $cell_area / $utilization}]] um2 at [format %.2f [expr {$utilization * 100}]]%"
puts $channel "# south row [format %.2f $south] um, north row [format %.2f $north] um,\
    die aspect [format %.2f $aspect]"
puts $channel [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $channel "export DRIFT_ROW = $drift_row"
puts $channel "export MACRO_GAP = $macro_gap"
puts $channel "export SEED_WINDOW = $seed_window"
close $channel
