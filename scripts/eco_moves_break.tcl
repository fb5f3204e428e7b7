read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

proc shift {inst dx dy} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

# Logic cells off the clock network
proc logic_cells {count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"
            || [regexp {^sg13g2_(buf|inv|slgcp|fill|decap|antenna)} [$master getName]]} {
            continue
        }
        lappend found $inst
        if {[llength $found] == $count} {
            break
        }
    }
    return $found
}

switch $::env(BREAK) {
    far {
        set inst [logic_cells 1]
        shift $inst 20000 0
        puts "break: [$inst getName] moved by 20 um"
    }
    many {
        foreach inst [logic_cells 401] {
            shift $inst [$site getWidth] 0
        }
        puts "break: 401 cells moved by one site"
    }
    macro {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                break
            }
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        shift $inst 0 [$site getHeight]
        $inst setPlacementStatus $status
        puts "break: macro [$inst getName] moved by one row"
    }
    clock {
        foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                break
            }
        }
        shift $inst [$site getWidth] 0
        puts "break: clock cell [$inst getName] moved by one site"
    }
    sinks {
        # The first two flops on different leaves swap their clock nets.
        set first ""
        foreach inst [$block getInsts] {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                continue
            }
            if {$first eq ""} {
                set first $clock
            } elseif {[$clock getNet] ne [$first getNet]} {
                set nets [list [$first getNet] [$clock getNet]]
                $first disconnect
                $clock disconnect
                $first connect [lindex $nets 1]
                $clock connect [lindex $nets 0]
                puts "break: [[$first getInst] getName] and [$inst getName] swap clock leaves"
                break
            }
        }
    }
    pin {
        set bterm [$block findBTerm res_valid]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 2000}] \
            [$box xMax] [expr {[$box yMax] + 2000}]
        $bpin setPlacementStatus PLACED
        puts "break: pin res_valid has a second shape 2 um along its edge"
    }
    default {
        puts "break: unknown case $::env(BREAK)"
        exit 1
    }
}
write_db $::env(BROKEN_FILE)
