read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

proc place_at {inst other} {
    set box [$other getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

switch $::env(BREAK) {
    scan {
        # One scan flop loses its scan enable, which breaks its chain in shift.
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] ne "NULL"} {
                [$inst findITerm SCE] disconnect
                puts "break: [$inst getName] has no scan enable"
                break
            }
        }
    }
    hold {
        # Delay cells named as hold repair names them, a tenth of the cell area.
        set delay [$db findMaster sg13g2_dlygate4sd3_1]
        set area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
        set count [expr {int(0.1 * $area / ([$delay getWidth] * [$delay getHeight])) + 1}]
        for {set index 0} {$index < $count} {incr index} {
            odb::dbInst_create $block $delay hold_broken$index
        }
        puts "break: $count delay cells added"
    }
    leaf {
        # Every clock net of the registers in the association region (the
        # box of the association cells, as the check takes it) filled to 8
        # loads.
        set region {}
        foreach inst [$block getInsts] {
            if {[string match u_assoc.* [$inst getName]] && [$inst isPlaced]} {
                set box [$inst getBBox]
                if {![llength $region]} {
                    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                lassign $region x0 y0 x1 y1
                set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
        }
        lassign $region x0 y0 x1 y1
        set flop [$db findMaster sg13g2_sdfrbpq_1]
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 || [[$inst findITerm CLK] getNet] eq "NULL"} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            while {[llength [$net getITerms]] < 9} {
                set extra [odb::dbInst_create $block $flop leaf_broken$added]
                place_at $extra $inst
                [$extra findITerm CLK] connect $net
                incr added
            }
        }
        puts "break: $added flops added on association clock nets"
    }
    slew {
        # Every clock net of the registers in the association region takes
        # one more register 400 um away, so the leaves keep fanout room but
        # lose their slew room.
        set region {}
        foreach inst [$block getInsts] {
            if {[string match u_assoc.* [$inst getName]] && [$inst isPlaced]} {
                set box [$inst getBBox]
                if {![llength $region]} {
                    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                lassign $region x0 y0 x1 y1
                set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
            }
        }
        lassign $region x0 y0 x1 y1
        set flop [$db findMaster sg13g2_sdfrbpq_1]
        set far [expr {400 * [$block getDbUnitsPerMicron]}]
        set added 0
        foreach net [$block getNets] {
            # Clock leaves whose driver lies in the region, as the check
            # takes them
            set driver ""
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
                    incr registers
                }
            }
            if {$driver eq "" || !$registers || [llength [$net getITerms]] > 8} {
                continue
            }
            lassign [$driver getLocation] x y
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                continue
            }
            set extra [odb::dbInst_create $block $flop slew_broken$added]
            $extra setLocation [expr {$x > $far ? $x - $far : $x + $far}] $y
            $extra setPlacementStatus PLACED
            [$extra findITerm CLK] connect $net
            incr added
        }
        puts "break: $added flops added 400 um from association clock leaves"
    }
    straddle {
        # One register of the sort channel moves to a leaf below the inner row.
        set top [[[$block findInst u_state.u_state_ram3.u_ram] getBBox] yMax]
        set bottom [[[$block findInst u_state.u_state_ram3.u_ram] getBBox] yMin]
        set above ""
        set below ""
        foreach inst [$block getInsts] {
            if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || [[$inst findITerm CLK] getNet] eq "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            if {$x < 300000 || $x > 1800000} {
                continue
            }
            if {$above eq "" && $y > $top} {
                set above $inst
            } elseif {$below eq "" && $y < $bottom && $y > $bottom - 50000} {
                set below $inst
            }
        }
        set pin [$above findITerm CLK]
        $pin disconnect
        $pin connect [[$below findITerm CLK] getNet]
        puts "break: [$above getName] clocked from the leaf of [$below getName]"
    }
    wd {
        # Twenty delay cells in front of one state write data register.
        set delay [$db findMaster sg13g2_dlygate4sd3_1]
        foreach inst [$block getInsts] {
            if {[string match u_state.write_data* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
                break
            }
        }
        set pin [$inst findITerm D]
        set net [$pin getNet]
        $pin disconnect
        for {set index 0} {$index < 20} {incr index} {
            set cell [odb::dbInst_create $block $delay wd_broken$index]
            place_at $cell $inst
            [$cell findITerm A] connect $net
            set net [odb::dbNet_create $block wd_broken_net$index]
            [$cell findITerm X] connect $net
        }
        $pin connect $net
        puts "break: twenty delay cells in front of [$inst getName]/D"
    }
}
write_db $::env(BROKEN_FILE)
