# Breaks a copy of the floorplan in one way, keeps it under the self-test
# folder, and runs the check that must catch it.
set flow_dir [file dirname [info script]]
set case $::env(SELFTEST_CASE)
set copy [file join $::env(SELFTEST_DIR) $case.odb]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64} {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

switch $case {
    supply {
        # One flop loses its VDD pin
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] ne "NULL"} {
                [$inst findITerm VDD] disconnect
                break
            }
        }
        write_db $copy
        source $flow_dir/power_check.tcl
    }
    macro_overlap {
        # ST3 moves up onto ST0
        foreach inst [$block getInsts] {
            if {[string map {\\ ""} [$inst getName]] eq "u_state.u_state_ram0.u_ram"} {
                set upper $inst
            }
            if {[string map {\\ ""} [$inst getName]] eq "u_state.u_state_ram3.u_ram"} {
                set lower $inst
            }
        }
        $lower setPlacementStatus PLACED
        $lower setLocation [[$upper getBBox] xMin] [expr {[[$upper getBBox] yMin] - 1000}]
        write_db $copy
        source $flow_dir/power_check.tcl
    }
    slow_branch {
        # The strongest core_clk tree cell over less than half of the
        # registers, the most of them first, becomes the weakest cell of its
        # kind, which clocks its registers far later than the rest and so
        # puts the tree's skew over any bound that it met. Only the copy is
        # written: the clock tree check reads it in a session of its own,
        # with the layout's own extraction.
        proc registers_below {net depth} {
            set count 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    incr count
                } elseif {$depth < 40 && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            incr count [registers_below [$output getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            }
            return $count
        }
        set all 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                incr all
            }
        }
        set best ""
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {![string match clkbuf_*_core_clk [$inst getName]]
                    || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind strength]} {
                continue
            }
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set below [registers_below [$output getNet] 0]
            if {2 * $below >= $all} {
                continue
            }
            if {$best eq "" || $strength > [lindex $best 1] || ($strength == [lindex $best 1] && $below > [lindex $best 2])} {
                set best [list $inst $strength $below $kind]
            }
        }
        if {$best eq ""} {
            error "self-test slow_branch: no core_clk tree cell over less than half of the registers"
        }
        lassign $best inst strength below kind
        set from [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_1]
        puts "self-test slow_branch: [$inst getName] ($from over $below of $all registers) is now sg13g2_${kind}_1"
        write_db $copy
    }
    endpoint -
    unmatched {
        read_sdc $::env(SDC_FILE)
        source $platform/setRC.tcl
        source $flow_dir/check_constraints.tcl
    }
    default {
        error "no self-test $case"
    }
}
