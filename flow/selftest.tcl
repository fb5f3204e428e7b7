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
