set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {2P_512x32 1P_512x64 1P_512x16 1P_256x48 1P_64x64}
set corner $::env(CORNER)
set mode $::env(MODE)

# ONE CORNER
# A session holds one corner, as sign-off times them. The SRAM fast views
# are characterized at -55 C.
switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C }
    default { error "interface slack: unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $sram_dir/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(ODB_FILE)

# PARASITICS AND CONSTRAINTS
# Sign-off's SPEF of the corner. The port budgets count from the register
# nearest the mean clock arrival, which the SDC picks by the timing it
# sees, so the SPEF is read before the SDC as in sign-off, and again after
# it for the loads that the SDC sets.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
# The level's mode files (flow/constraints unless CONSTRAINTS names another folder)
if {![info exists ::env(CONSTRAINTS)]} {
    set ::env(CONSTRAINTS) flow/constraints
}
read_sdc $::env(CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# INTERFACES
# Each is timed from its input ports and to its output ports. A side with
# no constrained path is reported as such and fails the script. scan_en and
# scan_mode are held by case analysis in both modes, so they have none.
proc worst {direction ports delay} {
    set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    foreach path $paths {
        set path_slack [get_property $path slack]
        if {$slack eq "" || $path_slack < $slack} {
            set slack $path_slack
        }
    }
    return $slack
}

if {$mode eq "func"} {
    set interfaces {
        "samples in" -from {smp_valid smp_data*}
        "sample ready out" -to {smp_ready}
        "seeds in" -from {seed_valid seed_data*}
        "seed ready out" -to {seed_ready}
        "results out" -to {res_valid res_data*}
        "result ready in" -from {res_ready}
    }
} else {
    set interfaces {
        "scan in" -from {scan_in*}
        "scan out" -to {scan_out*}
    }
}

set status 0
foreach {name direction ports} $interfaces {
    set setup [worst $direction $ports max]
    set hold [worst $direction $ports min]
    if {$setup eq "" || $hold eq ""} {
        puts "interface slack: $name $mode $corner has no timed path"
        set status 1
        continue
    }
    puts [format "interface slack: %-18s %-5s %-16s setup %7.3f  hold %7.3f" $name $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        set status 1
    }
}
exit $status
