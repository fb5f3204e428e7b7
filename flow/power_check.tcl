# SUPPLY CONNECTIONS
# Every supply pin must sit on VDD or VSS, and each grid must join all of
# its shapes, so that a missed pin pattern stops the floorplan.
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins are on no supply net, such as [lrange $floating 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# MACRO PLACEMENT
# Each SRAM must lie inside the core on the row grid and clear of every
# other macro.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        error "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
        error "macro $name is off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
}
puts "macro placement: [llength $macros] macros inside the core, on the site grid, apart"
